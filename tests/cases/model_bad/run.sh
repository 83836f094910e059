#!/bin/bash
# run.sh [WORK_DIR]
# Each case patch breaks one rule of the reference model in a copy of it, and the model test that
# it names (test:) must fail on it. The tests run from the project's root, where the committed
# cases are.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/checks/model_bad}
cd "$root"

status=0
for case_file in tests/cases/model_bad/*.patch; do
  name=$(basename "$case_file" .patch)
  test=$(sed -n 's/^test: *//p' "$case_file" | head -1)
  if [[ -z $test ]]; then
    echo "$name: the case names no test"
    status=1
    continue
  fi
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp -r model "$work/$name/"
  if ! patch -s -d "$work/$name" -p1 < "$case_file"; then
    echo "$name: the patch does not apply to the model"
    status=1
    continue
  fi

  # on the broken copy the named test must run and fail
  run_status=0
  python3 "$work/$name/model/test_model.py" "$test" > "$work/$name/test.log" 2>&1 || run_status=$?
  if [[ $run_status -eq 0 ]]; then
    echo "$name: $test passed the broken model, see $work/$name/test.log"
    status=1
  elif ! grep -q "^FAIL $test" "$work/$name/test.log"; then
    echo "$name: $test did not report a failure, see $work/$name/test.log"
    status=1
  else
    echo "$name: $(grep -m1 "^FAIL $test" "$work/$name/test.log")"
  fi
done
exit $status

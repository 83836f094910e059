# Puts 24 delay cells ahead of the D pin of the first scan flop that is no spare (where=data), or ahead of
# the clock pin of u_group3 (where=clock).
function chain(source,    i, previous) {
  previous = source
  for (i = 0; i < 24; i++) {
    printf " wire slow_chain_%d;\n", i
  }
  for (i = 0; i < 24; i++) {
    printf " HB1xp67_ASAP7_75t_R slow_chain_cell_%d (.A(%s),\n    .Y(slow_chain_%d));\n", i, previous, i
    previous = "slow_chain_" i
  }
  return previous
}

# the flop's lines are held until its end, so that the chain goes in ahead of it
where == "data" && !done && /^ SDFHx/ && $2 !~ /^spare_/ {
  held = ""
  inside = 1
}
inside {
  held = held $0 "\n"
  if ($0 !~ /\);$/) {
    next
  }
  if (!match(held, /\.D\([^)]*\)/)) {
    printf "%s", held
    inside = 0
    next
  }
  source = substr(held, RSTART + 3, RLENGTH - 4)
  sub(/\.D\([^)]*\)/, ".D(" chain(source) ")", held)
  printf "%s", held
  inside = 0
  done = 1
  next
}

where == "clock" && !done && match($0, /^ iqc_group u_group3 \(\.clk\([^)]*\)/) {
  source = substr($0, RSTART + 26, RLENGTH - 27)
  sub(/\.clk\([^)]*\)/, ".clk(" chain(source) ")")
  done = 1
}

{ print }

END {
  if (!done) {
    print "slow_chain.awk: no place for the chain" > "/dev/stderr"
    exit 1
  }
}

# Every standard cell of the partition appears a second time, on the same spot and
# under a new name. Fillers and decaps stay single.
/^COMPONENTS / {
  inside = 1
}
/^END COMPONENTS/ {
  inside = 0
}
inside && /^    - / && $3 !~ /^(FILLER|DECAP|fakeram)/ {
  print
  sub(/^    - [^ ]+/, "&_twice")
}
{ print }

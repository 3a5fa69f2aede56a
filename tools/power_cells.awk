# Kit cell models for the activity run: no cell-definition marks, no specify blocks, delayed inputs assigned

/^module / {
  header = $0
  sub(/^[^(]*\(/, "", header)
  sub(/\).*/, "", header)
  delete ports
  count = split(header, names, /[ \t]*,[ \t]*/)
  for (i = 1; i <= count; i++) ports[names[i]] = 1
}

/^[ \t]*`(end)?celldefine/ {next}

/^[ \t]*specify/ {skip = 1}
!skip {print}
/^[ \t]*endspecify/ {skip = 0; next}

# Only the copies of a port are driven here. Other delayed_ wires, such as delayed_D__bar, have drivers of their own.
/^[ \t]*wire delayed_/ {
  list = $0
  sub(/^[ \t]*wire[ \t]*/, "", list)
  sub(/;.*/, "", list)
  count = split(list, names, /[ \t]*,[ \t]*/)
  for (i = 1; i <= count; i++) {
    pin = substr(names[i], 9)
    if (pin in ports) printf "\tassign %s = %s;\n", names[i], pin
  }
}

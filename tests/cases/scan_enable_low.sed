# Bad input for the scan shift check: the first scan flop's SE tied low, so it
# captures D while the others shift.
/^ *SDFH/,/;$/{
  s/\.SE([^)]*)/.SE(1'b0)/
  t done
}
b
:done
n
b done

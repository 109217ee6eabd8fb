# Bad input for the scan shift check: the first scan flop's SI moved to scan_en.
/^ *SDFH/,/;$/{
  s/\.SI([^)]*)/.SI(scan_en)/
  t done
}
b
:done
n
b done

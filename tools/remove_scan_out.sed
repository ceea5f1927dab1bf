1,/;/{
/^ *scan_out,$/d
s/, *scan_out\([,)]\)/\1/
}
s/^\( *\)output\( *\[[0-9]*:[0-9]*\]\)* *scan_out;/\1wire\2 scan_out;/

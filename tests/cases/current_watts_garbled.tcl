set ::so::net "VDD"
set ::so::watts [list "u_part0" "0.0457" "u_part1" "0.0457" "u_cell\[3\]" "1.5e-06

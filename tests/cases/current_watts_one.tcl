set ::so::net "VDD"
set ::so::watts [list "u_part0" "0.0457" "u_cell\[3\]" "1.5e-06"]
set ::so::ohms [list "Metal5" "0.103" "u_part1" "0.021"]

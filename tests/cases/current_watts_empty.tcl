set ::so::net "VDD"
set ::so::watts [list]
set ::so::ohms [list "Metal5" "0.103" "TopVia1" "4.0" "TopMetal1" "0.021"]

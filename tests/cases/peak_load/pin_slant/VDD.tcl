set ::so::net "VDD"
set ::so::volts "1.08"
set ::so::watts [list "i1" "1.08e-06" "i2" "1.08e-06" "i3" "2.16e-06" "i4" "1.08e-06"]
set ::so::ohms [list "Metal1" "0.135" "Via1" "20.0" "Metal2" "0.103"]
set ::so::sources [list [list "TopMetal2" [list "105000" "0" "175000" "70000"]]]

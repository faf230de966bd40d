fconfigure stdout -buffersize 1000000
namespace eval ::so {}
set ::so::net "VDD"
set ::so::stem "VDD"
set ::so::volts "1.2"
set ::so::watts [list "u_core/acc\[3\]\$_DFF_P_" "0.012" "_227_" "0.009828"]
set ::so::ohms [list "TopMetal1" "0.021" "TopVia2" "2.2" "TopMetal2" "0.0145"]
set ::so::sources [list [list "TopMetal2" [list "17000" "99000" "23000" "119000"]] [list "TopMetal2" [list "17000" "1000" "23000" "21000"]] [list "TopMetal2" [list "57000" "99000" "63000" "119000"]] [list "TopMetal2" [list "57000" "1000" "63000" "21000"]] [list "TopMetal2" [list "97000" "99000" "103000" "119000"]] [list "TopMetal2" [list "97000" "1000" "103000" "21000"]] [list "TopMetal2" [list "137000" "99000" "143000" "119000"]] [list "TopMetal2" [list "137000" "1000" "143000" "21000"]] [list "TopMetal2" [list "177000" "99000" "183000" "119000"]] [list "TopMetal2" [list "177000" "1000" "183000" "21000"]]]
set ::so::odb "final.odb"
analyze_power_grid -net $::so::net -voltage_file $::so::stem.voltage.csv -enable_em -em_outfile $::so::stem.current.csv

fconfigure stdout -buffersize 1000000
namespace eval ::so {}
set ::so::net "VSS"
set ::so::stem "VSS"
set ::so::volts "1.2"
set ::so::watts [list "u_core/acc\[3\]\$_DFF_P_" "0.012" "_227_" "0.009828"]
set ::so::ohms [list "TopMetal1" "0.021" "TopVia2" "2.2" "TopMetal2" "0.0145"]
set ::so::sources [list [list "TopMetal2" [list "27000" "99000" "33000" "119000"]] [list "TopMetal2" [list "27000" "1000" "33000" "21000"]] [list "TopMetal2" [list "67000" "99000" "73000" "119000"]] [list "TopMetal2" [list "67000" "1000" "73000" "21000"]] [list "TopMetal2" [list "107000" "99000" "113000" "119000"]] [list "TopMetal2" [list "107000" "1000" "113000" "21000"]] [list "TopMetal2" [list "147000" "99000" "153000" "119000"]] [list "TopMetal2" [list "147000" "1000" "153000" "21000"]] [list "TopMetal2" [list "187000" "99000" "193000" "119000"]] [list "TopMetal2" [list "187000" "1000" "193000" "21000"]]]
set ::so::odb "final.odb"
analyze_power_grid -net $::so::net -voltage_file $::so::stem.voltage.csv -enable_em -em_outfile $::so::stem.current.csv

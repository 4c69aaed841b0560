namespace eval ::so {}
set ::so::volts "0.7"
set ::so::watts [list "clkbuf_0_core_clk" "0.000901" "flop_0" "0.000401" "u_ram" "0.00311"]

# Pin order of the north edge, west to east. The neighbours abut to it, so it stays as written.

set pin_order {}

# Read channel
lappend pin_order smp_clk smp_rst_n smp_valid smp_ready smp_sof smp_eof {smp_track[0]} {smp_track[1]}
lappend pin_order {smp_track[2]} {smp_track[3]} {smp_track[4]} {smp_data[0]} {smp_data[1]} {smp_data[2]} {smp_data[3]} {smp_data[4]}
lappend pin_order {smp_data[5]} {smp_data[6]} {smp_data[7]} {smp_data[8]} {smp_data[9]} {smp_data[10]} {smp_data[11]} {smp_data[12]}
lappend pin_order {smp_data[13]} {smp_data[14]} {smp_data[15]} {smp_data[16]} {smp_data[17]} {smp_data[18]} {smp_data[19]} {smp_data[20]}
lappend pin_order {smp_data[21]} {smp_data[22]} {smp_data[23]} {smp_data[24]} {smp_data[25]} {smp_data[26]} {smp_data[27]} {smp_data[28]}
lappend pin_order {smp_data[29]} {smp_data[30]} {smp_data[31]} {smp_data[32]} {smp_data[33]} {smp_data[34]} {smp_data[35]} {smp_data[36]}
lappend pin_order {smp_data[37]} {smp_data[38]} {smp_data[39]} {smp_data[40]} {smp_data[41]} {smp_data[42]} {smp_data[43]} {smp_data[44]}
lappend pin_order {smp_data[45]} {smp_data[46]} {smp_data[47]}

# Rewrite controller
lappend pin_order rec_valid rec_ready {rec_data[0]} {rec_data[1]} {rec_data[2]} {rec_data[3]} {rec_data[4]} {rec_data[5]}
lappend pin_order {rec_data[6]} {rec_data[7]} {rec_data[8]} {rec_data[9]} {rec_data[10]} {rec_data[11]} {rec_data[12]} {rec_data[13]}
lappend pin_order {rec_data[14]} {rec_data[15]} {rec_data[16]} {rec_data[17]} {rec_data[18]} {rec_data[19]} {rec_data[20]} {rec_data[21]}
lappend pin_order {rec_data[22]} {rec_data[23]} {rec_data[24]} {rec_data[25]} {rec_data[26]} {rec_data[27]} {rec_data[28]} {rec_data[29]}
lappend pin_order {rec_data[30]} {rec_data[31]} {rec_data[32]} {rec_data[33]} {rec_data[34]} {rec_data[35]} {rec_data[36]} {rec_data[37]}
lappend pin_order {rec_data[38]} {rec_data[39]} {rec_data[40]} {rec_data[41]} {rec_data[42]} {rec_data[43]} {rec_data[44]} {rec_data[45]}
lappend pin_order {rec_data[46]} {rec_data[47]} {rec_data[48]} {rec_data[49]} {rec_data[50]} {rec_data[51]} {rec_data[52]} {rec_data[53]}
lappend pin_order {rec_data[54]} {rec_data[55]} {rec_data[56]} {rec_data[57]} {rec_data[58]} {rec_data[59]} {rec_data[60]} {rec_data[61]}
lappend pin_order {rec_data[62]} {rec_data[63]} {rec_data[64]} {rec_data[65]} {rec_data[66]} {rec_data[67]} {rec_data[68]} {rec_data[69]}
lappend pin_order {rec_data[70]} {rec_data[71]} {rec_data[72]} {rec_data[73]} {rec_data[74]} {rec_data[75]} {rec_data[76]} {rec_data[77]}
lappend pin_order {rec_data[78]} {rec_data[79]} {rec_data[80]} {rec_data[81]} {rec_data[82]} {rec_data[83]} {rec_data[84]} {rec_data[85]}
lappend pin_order {rec_data[86]} {rec_data[87]} {rec_data[88]} {rec_data[89]} {rec_data[90]} {rec_data[91]} {rec_data[92]} {rec_data[93]}
lappend pin_order {rec_data[94]} {rec_data[95]}

# Core clock and reset, at the middle of the edge
lappend pin_order core_clk core_rst_n

# Fabric
lappend pin_order hclk hresetn hsel {htrans[0]} {htrans[1]} hwrite {hsize[0]} {hsize[1]}
lappend pin_order {hsize[2]} hready {haddr[0]} {haddr[1]} {haddr[2]} {haddr[3]} {haddr[4]} {haddr[5]}
lappend pin_order {haddr[6]} {haddr[7]} {haddr[8]} {haddr[9]} {haddr[10]} {haddr[11]} {hwdata[0]} {hwdata[1]}
lappend pin_order {hwdata[2]} {hwdata[3]} {hwdata[4]} {hwdata[5]} {hwdata[6]} {hwdata[7]} {hwdata[8]} {hwdata[9]}
lappend pin_order {hwdata[10]} {hwdata[11]} {hwdata[12]} {hwdata[13]} {hwdata[14]} {hwdata[15]} {hwdata[16]} {hwdata[17]}
lappend pin_order {hwdata[18]} {hwdata[19]} {hwdata[20]} {hwdata[21]} {hwdata[22]} {hwdata[23]} {hwdata[24]} {hwdata[25]}
lappend pin_order {hwdata[26]} {hwdata[27]} {hwdata[28]} {hwdata[29]} {hwdata[30]} {hwdata[31]} {hrdata[0]} {hrdata[1]}
lappend pin_order {hrdata[2]} {hrdata[3]} {hrdata[4]} {hrdata[5]} {hrdata[6]} {hrdata[7]} {hrdata[8]} {hrdata[9]}
lappend pin_order {hrdata[10]} {hrdata[11]} {hrdata[12]} {hrdata[13]} {hrdata[14]} {hrdata[15]} {hrdata[16]} {hrdata[17]}
lappend pin_order {hrdata[18]} {hrdata[19]} {hrdata[20]} {hrdata[21]} {hrdata[22]} {hrdata[23]} {hrdata[24]} {hrdata[25]}
lappend pin_order {hrdata[26]} {hrdata[27]} {hrdata[28]} {hrdata[29]} {hrdata[30]} {hrdata[31]} hreadyout hresp

# Test controller
lappend pin_order scan_clk scan_mode scan_en {scan_in[0]} {scan_in[1]} {scan_in[2]} {scan_in[3]} {scan_in[4]}
lappend pin_order {scan_in[5]} {scan_in[6]} {scan_in[7]} {scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]} {scan_out[4]}
lappend pin_order {scan_out[5]} {scan_out[6]} {scan_out[7]}

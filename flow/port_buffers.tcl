# ==============================================================================
# port_buffers.tcl
# A buffer at each input port that meets logic directly
# ==============================================================================
#
# Sign-off wants a buffer or pad at each port that switches. Scan stitching
# joins the scan inputs straight to their chains' first flops (nine ports in
# r07), and timing repair can take a port's buffer away again (table_addr[1]
# in r15). Each input port other than a clock whose net reaches a cell that
# is not a buffer, a hold delay cell or an antenna diode gets a drive-2
# buffer at the port, which takes all of the port's loads. No repair after
# the route stage's removes buffers.

proc buffer_bare_ports {prefix} {
  set block  [ord::get_db_block]
  set clocks {ev_clk rx_clk reg_clk scan_clk}
  set count  0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clocks || $net eq "NULL"
        || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set loads [$net getITerms]
    set bare  0
    foreach iterm $loads {
      if {![regexp {^sg13g2_(buf_|dlygate|antennanp)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ safe
    # The resizer's own insertion keeps its parasitics consistent; cells
    # made straight in the database stopped the design repair at global
    # route with EST-0104 in r17.
    set box [$bterm getBBox]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
      -buffer_name ${prefix}_${safe} -net_name ${prefix}_${safe}_net
    incr count
    puts "port buffers: [$bterm getName] buffered"
  }
  puts "port buffers: $count input ports given a buffer"
  return $count
}

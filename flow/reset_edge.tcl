# Reset edge at the handshake ports
#
# The synchronizer's last stage gates s_axis_tready and m_axis_tvalid, so its
# edge reaches both ports in the cycle in which reset acts. Each port gets one
# line a path type, with the slack against its output budget. A port that no
# timed path reaches from the synchronizer fails.
proc report_reset_edge {label args} {
  set launch [get_pins -quiet u_reset_sync.sync_second*/CLK]
  foreach port {s_axis_tready m_axis_tvalid} {
    foreach delay {max min} {
      set paths {}
      if {[llength $launch] == 1} {
        set paths [find_timing_paths -from $launch -to [get_ports $port] -path_delay $delay {*}$args]
      }
      if {[llength $paths] == 0} {
        puts "reset edge: $label $port $delay FAIL no timed path from the reset synchronizer"
        continue
      }
      set path [lindex $paths 0]
      puts [format "reset edge: %s %s %s slack %+.3f ns, arrival %.3f ns" $label $port $delay \
        [get_property $path slack] [get_property $path arrival]]
    }
  }
}

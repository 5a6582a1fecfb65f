# ECO round 2, buffers behind unsized drivers

# Put a buffer beside each driver that still breaks the slew limit and has
# no larger size. On R26 the electrical repair of round 1 stopped on a
# missing global route (RSZ-0074), and an a221oi_1, the only size of its
# family, kept its net at 1.003 ns.
if {[eco_begin_round 2]} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set log [utl::teeStringEnd]
  set buffered {}
  foreach line [split $log \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      continue
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [lsearch -exact $buffered [$net getName]] >= 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] isFixed]} {
      continue
    }
    # Name the buffer and its net. Without names, insert_buffer crashed in
    # the database's name uniquifier (signal 11 on R26's ECO database).
    lassign [[$driver getInst] getLocation] x y
    set index [llength $buffered]
    if {[catch {insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
          -location [list [microns $x] [microns $y]] \
          -buffer_name eco_slew_buffer_$index -net_name eco_slew_net_$index} message]} {
      puts "eco: no buffer on [$net getName] ($message)"
      continue
    }
    lappend buffered [$net getName]
  }
  puts "eco: [llength $buffered] slew nets buffered at their drivers: [join $buffered { }]"

  # Repair hold at both corners
  eco_repair_hold
  eco_end_round
}

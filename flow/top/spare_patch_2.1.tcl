# Release 2.1 patch of the top: REVISION, read-only at 0x028
#
# A read of 0x028 sets bits 0 and 9 of the read data (0x0000_0201) and
# clears the read error, and a write there clears the write error. The old
# next states stay as they are. Where a read of 0x028 is pending, the old
# read error's next state is the synchronized reset itself, because the
# address was unmapped, so it stands in for the reset in the read data terms.

# Terms of an address compare on the complements that the flops give
proc address_terms {register value} {
  set terms {}
  for {set bit 0} {$bit < 12} {incr bit} {
    set complement [register_complement "u_regs.$register\[$bit\]"]
    lappend terms [list $complement [expr {($value >> $bit) & 1 ? 0 : 1}]]
  }
  return $terms
}

# as a net that holds the signal
proc signal_net {label term} {
  lassign $term net polarity
  if {$polarity} {
    return $net
  }
  return [spare_gate $label INVx1_ASAP7_75t_L [list $net]]
}

set revision_address 0x028
set revision_bits {0 9}

# read of REVISION
set read_terms [address_terms read_address $revision_address]
lappend read_terms [list [register_complement u_regs.read_pending] 0]
set read_revision [signal_net read_revision [spare_and read_decode $read_terms]]

set error_old [cut_data u_regs.read_error]
set error_old_low [spare_gate read_error_old INVx1_ASAP7_75t_L [list $error_old] [list [register_inst u_regs.read_error]]]
connect_data u_regs.read_error [spare_gate read_error NOR2x1_ASAP7_75t_L [list $error_old_low $read_revision] \
  [list [register_inst u_regs.read_error]]]

foreach bit $revision_bits {
  set register "u_regs.s_axil_rdata\[$bit\]"
  set flop [register_inst $register]
  set data_old [cut_data $register]
  set data_low [spare_gate rdata${bit}_low AOI21x1_ASAP7_75t_L [list $error_old $read_revision $data_old] [list $flop]]
  connect_data $register [spare_gate rdata$bit INVx1_ASAP7_75t_L [list $data_low] [list $flop]]
}

# write of REVISION
set write_terms [address_terms write_address $revision_address]
lappend write_terms [list [register_complement u_regs.write_pending] 0]
set write_revision [signal_net write_revision [spare_and write_decode $write_terms]]

set error_old [cut_data u_regs.write_error]
set error_old_low [spare_gate write_error_old INVx1_ASAP7_75t_L [list $error_old] [list [register_inst u_regs.write_error]]]
connect_data u_regs.write_error [spare_gate write_error NOR2x1_ASAP7_75t_L [list $error_old_low $write_revision] \
  [list [register_inst u_regs.write_error]]]

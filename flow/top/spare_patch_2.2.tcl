# Release 2.2 patch of the top on release 2.0's routed top
#
# REVISION at 0x028 reads 0x0000_0202 and answers OKAY, MAX_ITEMS resets to
# 0, and BVALID and RVALID are held low by the AXI reset pin itself. A read
# of 0x028 sets bits 1 and 9 of the read data and clears the read error, and
# a write there clears the write error. Where a read of 0x028 is pending, the
# old read error's next state is the synchronized reset itself, because the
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

# The synchronized AXI reset, high while the register file resets. Synthesis
# merges the test-mode bypass of the delay register into the one cell that
# reads the register's inverted output, besides the chain of hold pads that
# the hold stage hung on that net as load.
proc axi_reset_active {} {
  set loads {}
  foreach iterm [[register_complement u_axi_delay.rst_q_n] getITerms] {
    if {[$iterm isOutputSignal] || [string match "hold_pad_*" [[$iterm getInst] getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend loads [$output getNet]
      }
    }
  }
  if {[llength $loads] != 1} {
    error "the AXI reset delay register reaches [llength $loads] driving cells, not one"
  }
  return [lindex $loads 0]
}

set revision_address 0x028
set revision_bits {1 9}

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

# MAX_ITEMS resets to 0
# Bit 14 was the only bit set at reset. Its old next state is cleared while
# the synchronized AXI reset is active.
set items_register "u_regs.max_items\[14\]"
set items_flop [register_inst $items_register]
set items_old [cut_data $items_register]
set items_old_low [spare_gate max_items14_old INVx1_ASAP7_75t_L [list $items_old] [list $items_flop]]
connect_data $items_register [spare_gate max_items14 NOR2x1_ASAP7_75t_L [list $items_old_low [axi_reset_active]] \
  [list $items_flop]]

# BVALID and RVALID low while the AXI reset pin is low
# The pin is taken behind the one buffer that the flow put at the port, so
# that the port still meets a buffer before any logic.
proc port_buffered {name} {
  set loads [[port_net $name] getITerms]
  if {[llength $loads] != 1} {
    error "port $name reaches [llength $loads] cell pins, not one buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match "BUF*" [[$buffer getMaster] getName]]} {
    error "port $name reaches [[$buffer getMaster] getName], not a buffer"
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "the buffer at port $name drives nothing"
}

set reset_pin [port_buffered s_axil_aresetn]
foreach port {s_axil_bvalid s_axil_rvalid} {
  set valid_old [cut_port $port]
  set driver [net_driver $valid_old]
  set valid_low [spare_gate ${port}_low NAND2x1_ASAP7_75t_L [list $valid_old $reset_pin] [list $driver]]
  connect_port $port [spare_gate $port INVx1_ASAP7_75t_L [list $valid_low] [list $driver]]
}

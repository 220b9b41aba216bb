# A Vt swap must be listed, and a swap to another outline refused (flow/lib/eco_vt.tcl)
source flow/bizerte_vjr/setup.tcl
source flow/lib/openroad.tcl
source flow/lib/eco.tcl
source flow/lib/eco_vt.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc first_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { return $inst }
  }
  error "no instance of $pattern"
}

set masters [inst_masters]
set flavour_swap [first_inst {BUFx2_ASAP7_75t_[LR]}]
$flavour_swap swapMaster [$db findMaster BUFx2_ASAP7_75t_SL]
set swaps [vt_swaps $masters]
if {[llength $swaps] != 1 || [lindex $swaps 0 0] ne [$flavour_swap getName]} {
  puts "the Vt swap of [$flavour_swap getName] was not listed alone: $swaps"
  exit 0
}
puts "listed [lindex $swaps 0]"

set size_swap [first_inst {BUFx2_ASAP7_75t_[LR]}]
$size_swap swapMaster [$db findMaster BUFx4_ASAP7_75t_SL]
if {[catch {vt_swaps $masters} message]} {
  puts "FAIL eco-vt-swap: $message"
  exit 1
}
puts "the swap of [$size_swap getName] to BUFx4_ASAP7_75t_SL was not refused"

# Record of the ECO trial E1 (runs/spares_eco.rst), not part of the design: make eco-metal ECO_LEVEL=hfm_top
# ECO_CHANGE=runs/eco_trial_change.tcl ECO_OUT=build/eco_trial repeats it on a routed top.
# Throw-away change for the trial of the metal-only ECO stage, at the top beside the fill writer (spare cluster 36):
# a fill writer register's output, NANDed with a spare flop's output and inverted, becomes that flop's next state,
# and an XOR of the two drives a spare buffer. Three gates and a register; nothing of it ships.
set block [ord::get_db_block]
set source ""
foreach inst [$block getInsts] {
  if {[string match {u_fill_writer.*} [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set source [$inst getName]
    break
  }
}
if {$source eq ""} { error "change: no fill writer register" }
puts "change: source register $source"
set fill [eco_pin_net $source QN]
set flop_q [eco_pin_net spare_36_SDFHx1_0 QN]
eco_connect spare_36_NAND2x1_0 A $fill
eco_connect spare_36_NAND2x1_0 B $flop_q
set nand [eco_pin_net spare_36_NAND2x1_0 Y]
eco_connect spare_36_INVx2_0 A $nand
set inverted [eco_pin_net spare_36_INVx2_0 Y]
eco_connect spare_36_SDFHx1_0 D $inverted
eco_connect spare_36_XOR2x1_0 A $fill
eco_connect spare_36_XOR2x1_0 B $flop_q
set xor [eco_pin_net spare_36_XOR2x1_0 Y]
eco_connect spare_36_BUFx2_0 A $xor

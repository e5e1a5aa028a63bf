# Revision B0, ECO 1: reads at a bank ordered by refusal age (interface, Oldest refusal first).
# Each lane's read request is withdrawn from the grant logic when another lane's read of the same bank
# comes first, so every existing load of the request register moves to the withdrawn request. Two age
# flip-flops a lane sit on the leaf and chain of the lane's grant register in the arbiter.

source $::env(FLOW_DIR)/eco_lib.tcl

set lanes 3
set reset_flop [find_cell {u_core_reset.stage3$_DFF_P_}]

for {set lane 0} {$lane < $lanes} {incr lane} {
  set valid($lane) [find_cell "g_lane\\\[$lane\\\].u_lane.rd_valid\$_DFF_P_"]
  set grant_flop($lane) [find_cell "u_bank_arb.xb_valid\\\[$lane\\\]\$_DFF_P_"]
  # rd_bank is the top five bits of the request register (bank, address, tag, job end)
  for {set bit 0} {$bit < 5} {incr bit} {
    set bank($lane,$bit) [complement_net [find_cell "g_lane\\\[$lane\\\].u_lane.queue_head\\\[[expr {$bit + 16}]\\\]\$_DFFE_PP_"]]
  }
  set valid_n($lane) [complement_net $valid($lane)]
  set old_loads($lane) [functional_loads $valid_n($lane)]
  if {[llength $old_loads($lane)] == 0} { error "eco 1: lane $lane's read request has no loads" }
}

# Age flip-flops first, so that their outputs exist for the compare; their D nets are joined below.
# They launch into the loop, so they join the earliest leaf beside the lane's grant register.
estimate_parasitics -placement
for {set lane 0} {$lane < $lanes} {incr lane} {
  set leaf_flop($lane) [early_neighbour $grant_flop($lane) 20]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  for {set bit 0} {$bit < 2} {incr bit} {
    set d($lane,$bit) [new_net eco1_age_d_${lane}_$bit]
    set index [expr {2 * $lane + $bit}]
    set after [expr {$bit == 0 ? $leaf_flop($lane) : $age($lane,0)}]
    set age($lane,$bit) [new_flop "u_bank_arb.read_age\\\[$index\\\]\$_DFF_P_" $after $d($lane,$bit) SDFHx2_ASAP7_75t_SL]
    set age_n($lane,$bit) [complement_net $age($lane,$bit)]
  }
  set valid_true($lane) [value_net $valid($lane)]
}

# For each pair of lanes, lower first: same bank, and whether the lower lane's age is at least the
# higher one's. Ages are compared on their complements, which reverses the order.
set behind_terms [dict create]
for {set low 0} {$low < $lanes} {incr low} {
  for {set high [expr {$low + 1}]} {$high < $lanes} {incr high} {
    set near $valid($high)
    set pair ${low}_$high
    set equal {}
    for {set bit 0} {$bit < 5} {incr bit} {
      lappend equal [gate XNOR2x2_ASAP7_75t_SL eco1_bank_eq_${pair}_$bit [list A $bank($low,$bit) B $bank($high,$bit)] $near]
    }
    set same [gate AND5x2_ASAP7_75t_SL eco1_same_$pair [list A [lindex $equal 0] B [lindex $equal 1] C [lindex $equal 2] D [lindex $equal 3] E [lindex $equal 4]] $near]

    # low's age >= high's age as a1 b1' + (a1 + b1')(a0 + b0'), and high's age > low's as
    # b1 a1' + (b1 + a1') b0 a0', each two gates deep from the age registers
    set a1 [value_net $age($low,1)]
    set a0 [value_net $age($low,0)]
    set b1 [value_net $age($high,1)]
    set b0 [value_net $age($high,0)]
    set a1_n $age_n($low,1)
    set a0_n $age_n($low,0)
    set b1_n $age_n($high,1)
    set b0_n $age_n($high,0)
    set low_lower [gate OA22x2_ASAP7_75t_SL eco1_ge_or_$pair [list A1 $a1 A2 $b1_n B1 $a0 B2 $b0_n] $near]
    set low_first [gate AO21x2_ASAP7_75t_SL eco1_ge_$pair [list A1 $a1 A2 $b1_n B $low_lower] $near]
    set high_upper [gate OR2x2_ASAP7_75t_SL eco1_gt_or_$pair [list A $b1 B $a1_n] $near]
    set high_lower [gate AND2x2_ASAP7_75t_SL eco1_gt_and_$pair [list A $b0 B $a0_n] $near]
    set high_first [gate AO22x2_ASAP7_75t_SL eco1_gt_$pair [list A1 $b1 A2 $a1_n B1 $high_upper B2 $high_lower] $near]

    dict lappend behind_terms $high [list $valid_true($low) $same $low_first]
    dict lappend behind_terms $low [list $valid_true($high) $same $high_first]
  }
}

# Withdrawn requests, in the request register's polarity, take over its loads. One AND-OR gate per lane
# keeps the added delay in the loop to the bank compare and this gate.
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [dict get $behind_terms $lane] first second
  set request_n [gate AO331x2_ASAP7_75t_SL eco1_request_n_$lane [list \
    A1 [lindex $first 0] A2 [lindex $first 1] A3 [lindex $first 2] \
    B1 [lindex $second 0] B2 [lindex $second 1] B3 [lindex $second 2] C $valid_n($lane)] $valid($lane)]
  foreach load $old_loads($lane) {
    lassign $load iterm inverted
    set target $request_n
    if {$inverted} {
      if {![info exists request($lane)]} {
        set request($lane) [gate INVx2_ASAP7_75t_SL eco1_request_$lane [list A $request_n] $valid($lane)]
      }
      set target $request($lane)
    }
    $iterm disconnect
    $iterm connect $target
  }
}

# Ages: held at 3 while the read is refused, else 0. The grant register's D is the grant outside reset.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set near $grant_flop($lane)
  set granted [pin_net $grant_flop($lane) D]
  set not_reset [value_net $reset_flop]
  set granted_n [gate INVx1_ASAP7_75t_R eco1_granted_n_$lane [list A $granted] $near]
  set refused [gate AND3x1_ASAP7_75t_R eco1_refused_$lane [list A $valid_true($lane) B $not_reset C $granted_n] $near]
  set a1 [value_net $age($lane,1)]
  set up1 [gate NAND2x1_ASAP7_75t_R eco1_age_up1_$lane [list A $age_n($lane,1) B $age_n($lane,0)] $near]
  set up0 [gate OR2x2_ASAP7_75t_R eco1_age_up0_$lane [list A $a1 B $age_n($lane,0)] $near]
  new_cell AND2x2_ASAP7_75t_R eco1_age_next1_$lane [list A $refused B $up1 Y $d($lane,1)] $near
  new_cell AND2x2_ASAP7_75t_R eco1_age_next0_$lane [list A $refused B $up0 Y $d($lane,0)] $near
}

eco_finish eco1
eco_timing eco1
eco_write eco1

# Placement regions

# Keep the receiver's gated registers in the input share of the strip
# The beat registers also hold the core setting, whose bits the placer would draw to the register block
# at the east end. Their clock gates take est_valid within the link budget, and an enable that crossed
# the strip missed the gates' setup by about 130 ps once the tree was built.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set region [odb::dbRegion_create $block receiver]
odb::dbBox_create $region [$core xMin] [$core yMin] [expr {[$core xMin] + 10 * $dbu}] [$core yMax]
set group [odb::dbGroup_create $region receiver]
set members 0
foreach gate [$block getInsts] {
  if {![string match u_rx.* [$gate getName]] || ![regexp {^ICG} [[$gate getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $gate} {
      $group addInst [$iterm getInst]
      incr members
    }
  }
}
puts "Receiver registers kept in the input share: $members"

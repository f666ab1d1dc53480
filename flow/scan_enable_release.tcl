# Scan enable tree release

# Let repair size the tree buffers from here on
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    $inst setDoNotTouch 0
    [[$inst findITerm Y] getNet] setDoNotTouch 0
  }
}

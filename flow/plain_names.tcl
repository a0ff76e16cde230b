# The top's clock pads are named after the clock gates above them, whose escaped names
# (g_stage\[0\]) left a backslash before a plain character (g_stage\_0\_). OpenSTA's SPEF reader
# refuses such a name, so the backslash is dropped from every net and instance name that has one,
# on the routed database, before extraction and before the change stage reads the parasitics.
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {![regexp {\\[A-Za-z0-9_]} $name]} continue
  set plain [regsub -all {\\([A-Za-z0-9_])} $name {\1}]
  if {![$object rename $plain]} {
    error "$name cannot be renamed $plain, which is taken"
  }
  incr renamed
}
puts "plain names: $renamed nets and instances renamed"

# the SPEF reader refuses an escaped name with a backslash before a plain character
# (g_stage\_0\_ on the clock pads), so the backslash is dropped before extraction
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

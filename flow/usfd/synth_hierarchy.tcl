# ---------------------------------------------------------------
# synth_hierarchy.tcl : unit modules of the flat netlist's cells
# ---------------------------------------------------------------

# A flat netlist links without module instances, and the parasitics'
# reader then looks for u_unit/x under an instance u_unit that does not
# exist, so every unit's pins go unannotated. Each level of a cell's
# path gets a module instance, as a hierarchical netlist linked flat has.
set block [ord::get_db_block]
set top [$block getTopModule]
set modules [dict create]
set placed 0
foreach inst [$block getInsts] {
  set levels [split [string map {\\/ \x01} [$inst getName]] /]
  if {[llength $levels] < 2} continue
  set parent $top
  set path ""
  foreach level [lrange $levels 0 end-1] {
    set level [string map {\x01 \\/} $level]
    append path "/$level"
    if {![dict exists $modules $path]} {
      set module [odb::dbModule_create $block "usfd[string map {/ .} $path]"]
      if {$module eq "NULL"} { utl::error FLW 940 "usfd synthesis: cannot create the module of $path" }
      if {[odb::dbModInst_create $parent $module $level] eq "NULL"} {
        utl::error FLW 941 "usfd synthesis: cannot create the module instance $path"
      }
      dict set modules $path $module
    }
    set parent [dict get $modules $path]
  }
  $parent addInst $inst
  incr placed
}
puts "usfd synthesis: [dict size $modules] module instances, $placed cells under them"

# Nets two or more levels down are looked up through the module instances
# by a name that the reader builds with the brackets of the lane
# instances unescaped, and are not found. They keep their full name with
# the levels escaped, which the reader finds at the top.
set flattened 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[llength [split [string map {\\/ \x01} $name] /]] < 3} continue
  $net rename [string map {/ \\/} [string map {\\/ /} $name]]
  incr flattened
}
puts "usfd synthesis: $flattened nets below the second level named at the top"

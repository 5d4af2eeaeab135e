# a session of the change's routing, from a DEF: the .odb of the released layout is not read here
foreach lef $::env(ECO_LEFS) { read_lef $lef }
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set upper_layers {Metal4 Metal5 TopMetal1 TopMetal2}

proc upper_shape {shape} {
  global upper_layers
  if {[$shape isVia]} { return [expr {[[[$shape getTechVia] getTopLayer] getName] in $upper_layers}] }
  return [expr {[[$shape getTechLayer] getName] in $upper_layers}]
}

proc has_upper {wire} {
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[upper_shape $shape]} { return 1 }
  }
  return 0
}

proc lines_of {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL setting $name is not set"
    exit 1
  }
  return $::env($name)
}

# HOLD BUFFERS BY STAGE
# A hold buffer belongs to the first stage database that holds its name.
# The change's database 5_4_eco is written before the hold stage; where it
# is missing, the two stages are counted together.
set stage_dir [setting STAGE_DIR]
set origin_file [setting ORIGIN_FILE]
set stage_names {4_cts tree 5_1_grt "global routing" 5_3_fillcell "detailed routing" 5_4_eco "the change" 5_route "the hold stage"}
if { ![file exists [file join $stage_dir 5_4_eco.odb]] } {
  set stage_names [lreplace $stage_names 6 9 5_route "the change and the hold stage"]
}
set origin [dict create]
foreach {stage label} $stage_names {
  set database [odb::dbDatabase_create]
  set path [file join $stage_dir $stage.odb]
  if { ![file readable $path] } {
    puts "FAIL cannot read $path"
    exit 1
  }
  odb::read_db $database $path
  foreach inst [[[$database getChip] getBlock] getInsts] {
    set name [$inst getName]
    if { ![string match hold* $name] && ![string match eco_hold_* $name] } {
      continue
    }
    if { ![dict exists $origin $name] } {
      dict set origin $name $label
    }
  }
  odb::dbDatabase_destroy $database
}
puts "INFO [dict size $origin] hold buffers in the stage databases"

set stream [open $origin_file w]
dict for {name label} $origin {
  puts $stream [list $name $label]
}
close $stream
puts "PASS hold buffers: [dict size $origin] named by stage in [file tail $origin_file]"

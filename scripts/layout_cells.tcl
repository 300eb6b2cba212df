# instance names and cells of a layout, one per line
read_db $::env(DATABASE)
set file [open $::env(OUTPUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file

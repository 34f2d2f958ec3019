# Keeps a stage's database beside a DEF of it, which the open tools and sign-off read.
source [file dirname [info script]]/load.tcl
lassign [session_args 2] odb base

file mkdir [file dirname $base]
read_db $odb
file copy -force $odb $base.odb
write_def $base.def
puts "Saved $base.odb and $base.def"

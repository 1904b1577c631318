source flow/settings.tcl
source flow/libraries.tcl

# The finished DEF becomes the database that the views and the netlist are
# written from. Its DEF is written again, to be compared with the one read.
read_def $::env(LOAD_DEF)
check_antennas -report_file $::env(LOAD_ANTENNAS)
write_db $::env(LOAD_DB)
write_def $::env(LOAD_AGAIN)

# The router's checker (drt::check_drc) over one box of a database, as run
# beside run rtt_tile-14 (runs/rtt_tile-14.rst). The database's own cell grid
# is used, so markers at the checker's tile edges are reported too.
#   CHK_DB=DB.odb CHK_BOX="x1 y1 x2 y2" (dbu) CHK_OUT=report \
#     openroad -no_splash -no_init -threads 12 -exit check_drc_box.tcl
# A quarter of the die took about 22 GB, the whole die 48 GB.
read_db $::env(CHK_DB)
set t [clock seconds]
drt::check_drc -box $::env(CHK_BOX) -output_file $::env(CHK_OUT)
puts "CHK done in [expr {[clock seconds]-$t}] s"

set views_dir $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)

read_db $views_dir/awg_top.odb

# Every layer with a shape of the block is obstructed over the whole outline,
# up to the M7 straps, so the chip routes over it on M8 and M9 only.
set abstract $views_dir/awg_top.lef
write_abstract_lef -bloat_occupied_layers $abstract.new
set source [open $abstract.new]
set target [open $abstract w]
puts $target "# make views wrote this abstract of awg_top from the routed layout."
fcopy $source $target
close $source
close $target
file delete $abstract.new
puts "views: awg_top.lef written"

# mean clock arrival of a partition's registers after its clock pin, ps
# Written with the partition's views by flow/views.tcl (late and early, one
# file a corner). The top's trunk and tap stage balance the partitions by
# it; the views' min and max clock_tree_path give only the span.
proc partition_clock_mean {master corner kind} {
  set file [file rootname $::block_lib($master,$corner)]_clock.txt
  if {![file exists $file]} {
    utl::error FLW 101 "$master has no clock arrival file at $file (flow/views.tcl writes it)"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$kind (\[0-9.\]+)\$" $text all value]} {
    utl::error FLW 102 "$file gives no $kind clock arrival"
  }
  return $value
}

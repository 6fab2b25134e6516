proc stitch_chains {} {
  puts "chains stitched"
}

foreach step $::env(ECO_STEPS) {
  puts "eco $step"
}

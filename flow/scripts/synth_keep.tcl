# Kept hierarchy

# Mark the MAC lanes and the demux
# The slang front end gives every instance its own module, named MODULE$path, so the modules are matched by prefix.
foreach module {obs_mac_lane obs_demux} {
  setattr -mod -set keep_hierarchy 1 $module "$module\$*"
  puts "Keeping hierarchy of $module"
}

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_def $::env(CLOCK_DEF)

# One macro's read clock goes back onto the rclk port net, as if it had never joined the tree.
set block [ord::get_db_block]
set rclk [[$block findBTerm rclk] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm rclk]
    $pin disconnect
    $pin connect $rclk
    puts "detached [$inst getName]/rclk"
    break
  }
}
write_def $::env(CLOCK_BAD_DEF)

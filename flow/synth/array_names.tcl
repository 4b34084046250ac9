# Register arrays named word by word

# With --no-implicit-memories, read_slang turns an unpacked array into one
# vector with element 0 in the top bits, so its flops are named after bits of
# that vector. Read as memories, as the RTL check reads them, the same flops
# are NAME[INDEX][BIT]. A second read finds the arrays, and each
# vector gets one alias wire per word. The vector itself gets a private name, so
# the flops are named after the words.
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions \
  --top $::env(DESIGN_NAME) {*}$::env(VERILOG_FILES)]
foreach arg $::env(SYNTH_SLANG_ARGS) {
  if {$arg ne "--no-implicit-memories"} {
    lappend slang_args $arg
  }
}

# arrays as memories
design -push
read_slang {*}$slang_args
hierarchy -top $::env(DESIGN_NAME)
yosys proc
memory_collect
set arrays {}
foreach memory [tee -q -s result.string select -list t:\$mem_v2] {
  set module [lindex [split $memory /] 0]
  set cell [join [lrange [split $memory /] 1 end] /]
  lappend arrays [list $module \
    [rtlil::get_param -string $module $cell MEMID] \
    [rtlil::get_param -uint $module $cell SIZE] \
    [rtlil::get_param -uint $module $cell WIDTH] \
    [rtlil::get_param -int $module $cell OFFSET]]
}
design -pop

# word aliases; connect does not work on a module with processes
yosys proc
foreach array $arrays {
  lassign $array module name size width offset
  set name [string range $name 1 end]
  set words {}
  for {set index $offset} {$index < $offset + $size} {incr index} {
    add -wire "$name\[$index\]" $width $module
    lappend words "\\$name\[$index\]"
  }
  puts "array_names: $module $name $size x $width"
  yosys cd $module
  yosys rename $name "\$array\$$name"
  connect -set [join $words ,] "\$array\$$name"
  yosys cd ..
}

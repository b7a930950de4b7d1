# SETTINGS
# The netlists must name RVT cells alone, since the kit has no other cell models.
set output $::env(OUTPUT)
set top $::env(TOP)
set margin 64 ;# bits compared beyond the longest chain
file mkdir $output

proc fail {message} {
  puts "scan_shift: $message"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} { fail "$path is missing" }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc instances {text master_pattern} {
  lmap {line master name} [regexp -all -inline -line "^ ($master_pattern) (\\S+) " $text] {
    list $master $name
  }
}

# CHAIN REPORT
# Each chain line is followed by its flops, one to a line. A chain is kept as its port bit, length,
# inversion and number of spare flops.
proc read_chains {path} {
  set lines [split [string trimright [read_file $path] \n] \n]
  set header [lindex $lines 0]
  if {$header ne "# chain length scan_in scan_out inverted"} {
    fail "$path: header '$header' gives no inversion"
  }
  set chains {}
  set counts {}
  foreach line [lrange $lines 1 end] {
    if {[regexp {^  (\S+)$} $line -> flop] && [llength $counts] > 0} {
      lset counts end [expr {[lindex $counts end] + 1}]
      if {[regexp {^spare_[a-z]+_\d+_dff_\d+$} $flop]} {
        lset chains end 3 [expr {[lindex $chains end 3] + 1}]
      }
    } elseif {[regexp {^(\d+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (yes|no)$} $line -> chain length in out inverted]} {
      if {$in != $out} { fail "$path: chain $chain runs from scan_in\[$in\] to scan_out\[$out\]" }
      lappend chains [list $in $length [expr {$inverted eq "yes"}] 0]
      lappend counts 0
    } else {
      fail "$path: cannot read '$line'"
    }
  }
  if {[llength $chains] == 0} { fail "$path lists no chain" }
  foreach chain $chains count $counts {
    if {[lindex $chain 1] != $count} { fail "$path: chain on scan_in\[[lindex $chain 0]\] lists $count flops" }
  }
  return $chains
}

# NETLISTS AND CHAINS
set text [read_file $::env(NETLIST)]
set sources [list $::env(NETLIST)]
set chains [read_chains $::env(CHAINS)]
set macros [instances $text {fakeram_\S+}]

# Chain c of partition instance way[w] leaves by top port c + w times its chain count, as the top
# RTL wires them.
if {[info exists ::env(PARTITION_NETLIST)] && $::env(PARTITION_NETLIST) ne ""} {
  set partition_text [read_file $::env(PARTITION_NETLIST)]
  lappend sources $::env(PARTITION_NETLIST)
  if {![regexp -line {^module (\S+) } $partition_text -> partition]} {
    fail "$::env(PARTITION_NETLIST) holds no module"
  }
  set partition_chains [read_chains $::env(PARTITION_CHAINS)]
  set partition_macros [instances $partition_text {fakeram_\S+}]
  set placed [instances $text $partition]
  if {[llength $placed] == 0} { fail "$::env(NETLIST) holds no $partition" }
  foreach pair $placed {
    set name [lindex $pair 1]
    if {![regexp {\[(\d+)\]} $name -> way]} { fail "cannot tell the way of $name" }
    foreach chain $partition_chains {
      lassign $chain in length inverted spares
      lappend chains [list [expr {$way * [llength $partition_chains] + $in}] $length $inverted $spares]
    }
    foreach macro $partition_macros {
      lappend macros [list [lindex $macro 0] "$name .[lindex $macro 1]"]
    }
  }
}

# TOP PORTS
set modules [regexp -all -inline -line {^module (\S+) } $text]
if {[llength $modules] != 2 || [lindex $modules 1] ne $top} {
  fail "$::env(NETLIST) does not hold $top alone"
}
set ports {}
foreach {line direction range name} [regexp -all -inline -line {^ (input|output) (\[\d+:\d+\] )?(\S+);$} $text] {
  dict set ports $name $direction
}
if {![regexp -line {^ input \[(\d+):0\] scan_in;$} $text -> msb]} { fail "$top has no scan_in bus" }
set width [expr {$msb + 1}]

# Every scan port bit must carry exactly one chain.
set length_of [lrepeat $width -1]
set inverted_of [lrepeat $width 0]
set spares_of [lrepeat $width 0]
foreach chain $chains {
  lassign $chain in length inverted spares
  if {$in >= $width} { fail "chain on scan_in\[$in\] is outside the $width ports" }
  if {[lindex $length_of $in] >= 0} { fail "two chains on scan_in\[$in\]" }
  lset length_of $in $length
  lset inverted_of $in $inverted
  lset spares_of $in $spares
}
set unused [lsearch -all $length_of -1]
if {[llength $unused] > 0} { fail "no chain on scan_in bits $unused" }
set longest [tcl::mathfunc::max {*}$length_of]
set flops [tcl::mathop::+ {*}$length_of]
set spare_flops [tcl::mathop::+ {*}$spares_of]

# TESTBENCH
set connections {}
dict for {name direction} $ports {
  switch -- $name {
    clk - scan_in - scan_out { set net $name }
    rst_n - scan_en - test_mode { set net "1'b1" }
    default { set net [expr {$direction eq "input" ? "'0" : ""}] }
  }
  lappend connections "    .$name ($net)"
}

set bench [open $output/scan_shift_tb.sv w]
puts $bench "`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = $width;
  localparam int CYCLES = [expr {$longest + $margin}];

  logic              clk = 1'b0;
  logic \[CHAINS-1:0\] scan_in = '0;
  wire  \[CHAINS-1:0\] scan_out;
  logic \[CHAINS-1:0\] sent \[CYCLES\];
  int                length \[CHAINS\] = '{[join $length_of {, }]};
  bit                inverted \[CHAINS\] = '{[join $inverted_of {, }]};
  int                spares \[CHAINS\] = '{[join $spares_of {, }]};
  int                errors = 0;
  int                macro_edges = 0;

  $top dut (
[join $connections ,\n]
  );

  // 100 MHz shift clock
  always #5 clk = ~clk;

  function automatic logic \[127:0\] word(int macro, int address);
    for (int lane = 0; lane < 4; lane++) begin
      word\[32 * lane +: 32\] = (macro * 256 + address + 1) * 32'h9E3779B1 + lane * 32'h7F4A7C15;
    end
  endfunction
"

# MACRO CONTENTS
# A macro clock edge during shift fails by itself, and so does any word changed by the end.
set fill {}
set compare {}
set index 0
foreach macro $macros {
  lassign $macro master path
  if {![regexp {x(\d+)$} $master -> bits]} { fail "cannot tell the word width of $master" }
  set reference "dut.$path .memory\[address\]"
  puts $bench "  always @(posedge dut.$path .clk) macro_edges++;"
  lappend fill "      $reference = $bits'(word($index, address));"
  lappend compare "      if ($reference !== $bits'(word($index, address))) changed++;"
  incr index
}

puts $bench "
  task automatic fill_macros();
    for (int address = 0; address < 256; address++) begin
[join $fill \n]
    end
  endtask

  function automatic int changed_words();
    int changed = 0;
    for (int address = 0; address < 256; address++) begin
[join $compare \n]
    end
    return changed;
  endfunction

  // SHIFT
  // Bit n of a chain of length L enters on edge n and is read in cycle n + L, ahead of edge n + L.
  initial begin
    fill_macros();
    for (int n = 0; n < CYCLES; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= length\[c\] && scan_out\[c\] !== (sent\[n - length\[c\]\]\[c\] ^ inverted\[c\])) begin
          errors++;
          if (errors <= 20) begin
            \$display(\"chain on scan_out\[%0d\], cycle %0d: read %b, expected %b\", c, n, scan_out\[c\],
                     sent\[n - length\[c\]\]\[c\] ^ inverted\[c\]);
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        sent\[n\]\[c\] = \$urandom_range(1, 0);
      end
      scan_in = sent\[n\];
      @(negedge clk);
    end

    \$display(\"SCAN %0d chains, longest %0d, %0d cycles, %0d mismatches\", CHAINS, $longest, CYCLES,
             errors);
    \$display(\"SCAN %0d of the $flops chain flops are spare flops\", spares.sum());
    \$display(\"SCAN %0d macros, %0d macro clock edges, %0d words changed\", [llength $macros], macro_edges,
             changed_words());
    if (errors == 0 && macro_edges == 0 && changed_words() == 0 && [llength $macros] > 0) begin
      \$display(\"SCAN SHIFT PASS\");
    end else begin
      \$error(\"SCAN SHIFT FAIL\");
    end
    \$finish;
  end

endmodule"
close $bench

# FILE LIST
set models [glob $::env(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v]
set list [open $output/files.f w]
puts $list [join [concat $models [list $::env(PLATFORM_DIR)/verilog/stdcell/empty.v] \
  [lmap model {tb/keymatch_activity_pkg.sv model/fakeram_256x64.sv model/fakeram_256x128.sv} { file normalize $model }] \
  [lmap source $sources { file normalize $source }] [list [file normalize $output/scan_shift_tb.sv]]] \n]
close $list
puts "scan_shift: [llength $chains] chains on $width ports, longest $longest, [llength $macros] macros"
puts "scan_shift: $spare_flops of the $flops chain flops are spare flops, [join $spares_of { }] by port"

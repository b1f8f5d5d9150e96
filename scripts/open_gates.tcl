# Copy of release 1.5's RTL with chosen clock gates opened: tclsh scripts/open_gates.tcl FROM TO GROUP...
# GROUP is macro, copy, pilot_next or user_ok, the gates of release 1.5 that
# take a new enable. Their registers or macros go back on the free clock, as in
# release 1.4, and the gate is left in place driving nothing.
lassign $argv from to
set groups [lrange $argv 2 end]

# file, text, replacement and the number of places that it must match
set edits {
  macro      cfo_sram.sv      {\.clk     \(macro_clock\),}                 {.clk     (clk),}                    1
  copy       cfo_sequencer.sv {always_ff @\(posedge copy_clk\[[0-3]\]\)}    {always_ff @(posedge clk)}         4
  pilot_next cfo_sequencer.sv {always_ff @\(posedge pilot_next_clk\)}        {always_ff @(posedge clk)}         1
  user_ok    cfo_table.sv     {always_ff @\(posedge ru_clk\)( begin\s+for \(int user = 0; user < NUM_USERS; user\+\+\) begin\s+user_ok_q)} {always_ff @(posedge clk)\1} 1
}

file delete -force $to
file mkdir $to
foreach source [glob -directory $from *.sv] {
  file copy $source $to
}

foreach group $groups {
  set found 0
  foreach {name file pattern replacement count} $edits {
    if {$name ne $group} continue
    set found 1
    set path [file join $to $file]
    set in [open $path]
    set text [read $in]
    close $in
    set matched [regsub -all $pattern $text $replacement text]
    if {$matched != $count} {
      puts stderr "open_gates: $group matched $matched places in $file, not $count"
      exit 1
    }
    set out [open $path w]
    puts -nonewline $out $text
    close $out
    puts "open_gates: $group, $matched in $file"
  }
  if {!$found} {
    puts stderr "open_gates: no group $group"
    exit 1
  }
}

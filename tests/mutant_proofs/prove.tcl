#!/usr/bin/env tclsh
# usage, from the project root: tclsh tests/mutant_proofs/prove.tcl [out_dir [case ...]]

set root [pwd]
set here [file join $root tests mutant_proofs]
set out [file normalize [expr {$argc > 0 ? [lindex $argv 0] : "build/mutant_proofs"}]]
set rtl [file join $root rtl]
set only [lrange $argv 1 end]

# edits

proc edit {text old new} {
  set first [string first $old $text]
  if {$first < 0 || [string first $old $text [expr {$first + 1}]] >= 0} {
    error "not found exactly once: $old"
  }
  return [string replace $text $first [expr {$first + [string length $old] - 1}] $new]
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# writes the edited copy of source into dir and returns its path
proc edited {dir source changes} {
  set text [read_text $source]
  foreach change $changes {
    set text [edit $text {*}$change]
  }
  set path [file join $dir mutant_[file tail $source]]
  write_text $path $text
  return $path
}

# miters

# spi_sck side: sf_spi_shift with sf_test_ctrl, gold against the edited copy
proc spi_script {shift} {
  global rtl here
  set gold [list $rtl/sf_sync.sv $rtl/sf_spi_shift.sv $rtl/sf_test_ctrl.sv $here/spi_pair.sv]
  set gate [list $rtl/sf_sync.sv $shift $rtl/sf_test_ctrl.sv $here/spi_pair.sv]
  return [join [list \
    "read_slang --top spi_pair --ignore-assertions $gold" \
    "hierarchy -top spi_pair" \
    "proc; flatten; opt_clean" \
    "rename spi_pair gold" \
    "design -stash gold" \
    "read_slang --top spi_pair --ignore-assertions $gate" \
    "hierarchy -top spi_pair" \
    "proc; flatten; opt_clean" \
    "rename spi_pair gate" \
    "design -copy-from gold -as gold gold" \
    "read_verilog -sv -formal $here/spi_check.sv" \
    "hierarchy -top spi_check" \
    "proc; flatten; opt_clean" \
    "zinit -all" \
    "write_rtlil miter.il"] "\n"]
}

# core side: two copies of sf_regs whose write data agree in write requests
proc regs_script {check} {
  global rtl root
  set sources [list $rtl/sf_sync.sv $rtl/sf_clock_gate.sv $root/tests/scan_shift/sg13g2_slgcp_1.v $rtl/sf_regs.sv]
  return [join [list \
    "read_slang --top sf_regs --ignore-assertions $sources" \
    "read_verilog -sv -formal $check" \
    "hierarchy -top regs_check" \
    "proc; flatten; opt_clean" \
    "zinit -all" \
    "write_rtlil miter.il"] "\n"]
}

# core_clk side: sf_lookup and sf_mbist, every macro cut to free read data in every cycle
proc backup_script {lookup mbist check} {
  global rtl root here
  set sources [list $rtl/sf_sync.sv $rtl/sf_clock_gate.sv $root/tests/scan_shift/sg13g2_slgcp_1.v \
    $rtl/sf_sram_256x48.sv $rtl/sf_sram_256x32.sv $rtl/sf_bank.sv $rtl/sf_merge.sv \
    $rtl/sf_recover.sv $rtl/sf_scrub.sv $lookup $mbist $here/macro_cut.sv $check]
  return [join [list \
    "read_slang --top backup_check $sources" \
    "hierarchy -top backup_check" \
    "chformal -remove c:u_lookup.*" \
    "proc; memory_map" \
    "cutpoint w:u_lookup.u_recover.gen_entry*.word" \
    "cutpoint -blackbox" \
    "flatten; opt_clean" \
    "zinit -all" \
    "write_rtlil miter.il"] "\n"]
}

# one proof

# a depth turns the proof into a bounded search, for bad cases whose failure lies deep
proc prove {name expect script top multiclock engine {depth 0}} {
  global out only
  if {[llength $only] > 0 && $name ni $only} {
    return {}
  }
  set dir [file join $out $name]
  file mkdir $dir
  write_text [file join $dir miter.ys] "$script\n"
  set started [clock seconds]
  set here [pwd]
  cd $dir
  set broken [catch {exec yosys -q -l miter.log miter.ys >@ stdout 2>@ stderr}]
  cd $here
  if {$broken} {
    return [list $name $expect error 0 "yosys failed, see $dir/miter.log"]
  }
  set mode [expr {$depth > 0 ? "mode bmc\ndepth $depth" : "mode prove"}]
  write_text [file join $dir prove.sby] [join [list \
    {[options]} $mode "multiclock $multiclock" "" \
    {[engines]} $engine "" \
    {[script]} "read_rtlil miter.il" "hierarchy -top $top" "" \
    {[files]} [file join $dir miter.il]] "\n"]
  catch {exec sby -f -d [file join $dir prove] [file join $dir prove.sby] > [file join $dir sby.log] 2>@1}
  set verdict error
  set note ""
  if {[file exists [file join $dir prove status]]} {
    set verdict [string tolower [lindex [read_text [file join $dir prove status]] 0]]
  }
  foreach line [split [read_text [file join $dir sby.log]] "\n"] {
    if {[string match "*failed assertion*" $line]} {
      set note [string trim [lindex [split $line "\]"] end]]
    }
  }
  return [list $name $expect $verdict [expr {[clock seconds] - $started}] $note]
}

# cases

file mkdir $out
set results {}

set dir [file join $out spi_92]
file mkdir $dir
set shift [edited $dir $rtl/sf_spi_shift.sv [list [list \
  "    end else if (edge_number >= 6'd16 && edge_number <= 6'd47) begin" \
  "    end else if (1'b1) begin"]]]
lappend results [prove spi_92 pass [spi_script $shift] spi_check off "abc pdr"]

# a shift past bit 40 of a write frame changes the written word
set dir [file join $out spi_bad]
file mkdir $dir
set shift [edited $dir $rtl/sf_spi_shift.sv [list [list \
  "      if (edge_number >= 6'd9 && edge_number <= 6'd40) begin" \
  "      if (1'b1) begin"]]]
lappend results [prove spi_bad fail [spi_script $shift] spi_check off "abc pdr"]

lappend results [prove regs_92 pass [regs_script $here/regs_check.sv] regs_check on "abc pdr"]

# write data that differ in a write request reach the registers
set dir [file join $out regs_bad]
file mkdir $dir
set check [edited $dir $here/regs_check.sv [list [list \
  "assume (!request_write || first_data == second_data);" \
  "assume (request_write || first_data == second_data);"]]]
lappend results [prove regs_bad fail [regs_script $check] regs_check on "abc pdr"]

lappend results [prove backup_94 pass [backup_script $rtl/sf_lookup.sv $rtl/sf_mbist.sv $here/backup_check.sv] backup_check off "abc pdr"]

# lookups selected in read slots reach the check stage right after a write slot
set dir [file join $out backup_bad]
file mkdir $dir
set lookup [edited $dir $rtl/sf_lookup.sv [list [list \
  "  assign select_slot = write_slot && !clearing;" \
  "  assign select_slot = !write_slot && !clearing;"]]]
lappend results [prove backup_bad fail [backup_script $lookup $rtl/sf_mbist.sv $here/backup_check.sv] backup_check off "abc pdr"]

# the march takes the macros while a lookup may still be in the pipeline
set dir [file join $out backup_undrained]
file mkdir $dir
set mbist [edited $dir $rtl/sf_mbist.sv [list [list \
  "          end else if (drained && !tenure_valid) begin" \
  "          end else if (!tenure_valid) begin"]]]
lappend results [prove backup_undrained fail [backup_script $rtl/sf_lookup.sv $mbist $here/backup_check.sv] backup_check off "abc bmc3" 60]

# a tenure that reaches the lookup while the macros are in BIST
set dir [file join $out backup_open]
file mkdir $dir
set check [edited $dir $here/backup_check.sv [list [list \
  "    assume (!tenure_valid || bist_state <= 4'd1);" \
  "    assume (!tenure_valid || 1'b1);"]]]
lappend results [prove backup_open fail [backup_script $rtl/sf_lookup.sv $rtl/sf_mbist.sv $check] backup_check off "abc bmc3" 60]

# summary

set failed 0
foreach result $results {
  if {$result eq ""} {
    continue
  }
  lassign $result name expect verdict seconds note
  if {$verdict eq $expect} {
    set mark ok
  } else {
    set mark WRONG
    set failed 1
  }
  puts [format "%-16s expected %-4s got %-5s %5d s  %s  %s" $name $expect $verdict $seconds $mark $note]
}
if {$failed} {
  puts "MUTANT PROOFS FAIL"
  exit 1
}
puts "MUTANT PROOFS PASS"

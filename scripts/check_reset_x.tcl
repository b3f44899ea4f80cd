# ============================================================================
# check_reset_x.tcl
# Four-state reset run of the RTL, judged from its log
# ============================================================================

proc fail {text} {
  puts "CHECK reset-x FAIL $text"
  exit 1
}

# ============================================================================
# Simulation
# ============================================================================

# RESET_X_SIM compiles and runs the bench at once
foreach variable {RESET_X_SIM RESET_X_FILES RESET_X_DIR} {
  if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
    fail "$variable is not set"
  }
}
foreach path $::env(RESET_X_FILES) {
  if {![file readable $path]} {
    fail "no source file $path"
  }
}
file mkdir $::env(RESET_X_DIR)
set log $::env(RESET_X_DIR)/reset_x.log

set failed [catch {exec {*}$::env(RESET_X_SIM) {*}$::env(RESET_X_FILES) > $log 2>@1}]

# ============================================================================
# Log
# ============================================================================

set file [open $log]
set number 0
set done ""
set signals {}
while {[gets $file line] >= 0} {
  incr number
  if {[regexp {^RESETX DONE SAMPLES (\d+) UNKNOWN (\d+)$} $line -> samples unknowns]} {
    set done [list $samples $unknowns]
  } elseif {[regexp {^RESETX UNKNOWN \S+ \S+ AT \S+ NS$} $line]} {
    continue
  } elseif {[regexp {^RESETX SIGNAL (\S+) UNKNOWN (\d+) FIRST (\S+) LAST (\S+) NS$} $line -> signal count first last]} {
    dict set signals $signal [list $count $first $last]
  } elseif {[regexp {^RESETX ERROR (.*)$} $line -> text]} {
    close $file
    fail "the bench stopped: $text"
  } elseif {[regexp {: warning: } $line]} {
    continue
  } else {
    close $file
    fail "log line $number not understood, see $log: $line"
  }
}
close $file

if {$failed} {
  fail "the simulation ended with an error, see $log"
}
if {$done eq ""} {
  fail "the log $log has no closing line"
}
lassign $done samples unknowns
if {$samples == 0} {
  fail "the bench sampled no output"
}

set figure "$unknowns unknown of $samples samples of atb_valid, atb_afready, atb_bytes, ring_out_frame and scan_out"
if {$unknowns > 0} {
  set parts {}
  set listed 0
  dict for {signal values} $signals {
    lassign $values count first last
    lappend parts "$signal $count times from $first to $last ns"
    incr listed $count
  }
  if {$listed != $unknowns} {
    fail "the bench counted $unknowns unknown samples, its signal lines $listed"
  }
  puts "CHECK reset-x FAIL $figure ([join $parts {, }])"
  exit 1
}
puts "CHECK reset-x PASS $figure"

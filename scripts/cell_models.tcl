# ============================================================================
# cell_models.tcl
# Zero-delay simulation models of the kit cells
# ============================================================================

source flow/settings.tcl

if {![info exists ::env(MODEL_FILE)] || $::env(MODEL_FILE) eq ""} {
  puts "cell models: MODEL_FILE is not set"
  exit 1
}
set model_file $::env(MODEL_FILE)
set work_file  $model_file.liberty.v

# ----------------------------------------------------------------------------
# Logic cells from their Liberty functions
# ----------------------------------------------------------------------------

# Every flavour gives the same functions, so the slow corner serves.
set liberty_files $corner_libs(slow)
foreach path $liberty_files {
  if {![file readable $path]} {
    puts "cell models: no Liberty file $path"
    exit 1
  }
  yosys read_liberty -ignore_miss_func $path
}
yosys write_verilog -noattr $work_file

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Liberty gives the gates a state table, which Yosys does not model. Each
# is written here as a latch open while CLK is low, holding ENA or SE, and
# an AND with CLK.
proc liberty_text {path} {
  if {[string match *.gz $path]} {
    return [exec zcat $path]
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

set gates {}
foreach path $liberty_files {
  set cell ""
  foreach line [split [liberty_text $path] \n] {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {[regexp {clock_gating_integrated_cell\s*:\s*"?([a-z_]+)"?} $line -> kind]} {
      if {$kind ne "latch_posedge_precontrol"} {
        puts "cell models: $cell is a clock gate of kind $kind, which has no model here"
        exit 1
      }
      lappend gates $cell
    }
  }
}
if {[llength $gates] == 0} {
  puts "cell models: no clock gate found in the Liberty files"
  exit 1
}

set output [open $model_file w]
puts $output "// Written by scripts/cell_models.tcl from the kit's Liberty and LEF files"
puts $output ""

set work [open $work_file]
set body [read $work]
close $work
foreach gate $gates {
  if {[regexp "module $gate\\(" $body]} {
    puts "cell models: Yosys already wrote a model of $gate"
    exit 1
  }
}
# Activity traces need each cell's pins, not the wires inside its model, and
# tracing those too made the traced netlist too large to compile. Tracing
# stops at each model's first inner declaration and resumes at its end.
set ports {}
set hidden 0
foreach line [split $body \n] {
  if {[regexp {^module } $line]} {
    set ports {}
    set hidden 0
  } elseif {[regexp {^\s*(input|output)\s+(\S+);} $line -> direction name]} {
    lappend ports $name
  } elseif {!$hidden && [regexp {^\s*(wire|reg)\s+(\S+);} $line -> kind name] && $name ni $ports} {
    puts $output "  /* verilator tracing_off */"
    set hidden 1
  } elseif {[regexp {^endmodule} $line] && $hidden} {
    puts $output "  /* verilator tracing_on */"
  }
  puts $output $line
}
file delete $work_file

foreach gate [lsort -unique $gates] {
  puts $output "module $gate (CLK, ENA, SE, GCLK);"
  puts $output "  input CLK;"
  puts $output "  input ENA;"
  puts $output "  input SE;"
  puts $output "  output GCLK;"
  puts $output "  /* verilator tracing_off */"
  puts $output "  reg enable_held;"
  puts $output "  always @*"
  puts $output "    if (!CLK) enable_held = ENA | SE;"
  puts $output "  assign GCLK = CLK & enable_held;"
  puts $output "  /* verilator tracing_on */"
  puts $output "endmodule"
  puts $output ""
}

# ----------------------------------------------------------------------------
# Physical cells
# ----------------------------------------------------------------------------

# Taps, fill and decap have supply pins only, which the netlist leaves out.
set stubs 0
foreach path $cell_lefs {
  set file [open $path]
  set macro ""
  while {[gets $file line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
      set macro $name
    } elseif {$macro ne "" && [regexp {^\s*CLASS\s+(CORE\s+(WELLTAP|SPACER)|ENDCAP)} $line]} {
      puts $output "module $macro ();"
      puts $output "endmodule"
      puts $output ""
      incr stubs
      set macro ""
    } elseif {[regexp {^\s*CLASS} $line]} {
      set macro ""
    }
  }
  close $file
}
close $output

puts "cell models: [llength $liberty_files] Liberty files, [llength [lsort -unique $gates]] clock gates, $stubs physical cells"

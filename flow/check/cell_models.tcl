# GATE-LEVEL MODELS
# The cells' functions are taken from their Liberty, which Verilator and Icarus both read once Yosys has
# written them out as plain Verilog. Yosys leaves the clock gates out, so they get a latch model here, and
# cells with supply pins only (taps, fill, decap) get an empty module.
proc cell_models {folder} {
  set models [file join $folder asap7_cells.v]
  if {[file exists $models]} {
    return $models
  }
  file mkdir $folder
  set platform $::env(FLOW_HOME)/platforms/asap7
  set lib_dir $platform/lib/NLDM

  set liberty {}
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib.gz
    }
    lappend liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }

  set script [open $folder/cells.ys w]
  foreach file $liberty {
    puts $script "read_liberty -ignore_miss_func $file"
  }
  puts $script "write_verilog -noattr $models.part"
  close $script
  exec env TMPDIR=/tmp yosys -q -l $folder/cells.log $folder/cells.ys

  set out [open $models.part a]

  # Clock gates
  set gates {}
  foreach file $liberty {
    if {[string match *SEQ* $file]} {
      set stream [open $file]
      set text [read $stream]
      close $stream
      foreach {- name} [regexp -all -inline {cell \((ICG\w+)\)} $text] {
        lappend gates $name
      }
    }
  }
  if {![llength $gates]} {
    error "no clock-gate cell found in the Liberty"
  }
  foreach name $gates {
    puts $out "module $name (GCLK, ENA, SE, CLK);"
    puts $out "  output GCLK;"
    puts $out "  input ENA, SE, CLK;"
    puts $out "  reg enable;"
    puts $out "  always @(CLK or ENA or SE)"
    puts $out "    if (!CLK)"
    puts $out "      enable = ENA | SE;"
    puts $out "  assign GCLK = CLK & enable;"
    puts $out "endmodule"
  }

  # Supply-only cells
  foreach vt {L R SL} {
    set stream [open $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
    set macro ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^MACRO (\S+)} $line -> macro]} {
        set signals 0
      } elseif {[regexp {^\s+USE (\w+)} $line -> use] && $use ni {POWER GROUND}} {
        incr signals
      } elseif {$macro ne "" && $line eq "END $macro"} {
        if {!$signals} {
          puts $out "module $macro ();"
          puts $out "endmodule"
        }
        set macro ""
      }
    }
    close $stream
  }
  close $out
  file rename -force $models.part $models
  return $models
}

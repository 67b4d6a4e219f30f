# Static drop of VDD and VSS, fed at the bump sites, on a placed or routed database
set platform $::env(PLATFORM_DIR)
set out_dir $::env(IR_DIR)
set_thread_count $::env(THREADS)
file mkdir $out_dir

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Grid resistance: the kit's values, and M8 and M9 as the flow sets them. The session reads no Liberty: with the
# cells' Liberty loaded, analyze_power_grid gave 112 mV where the same instance powers without it gave 17 mV,
# unexplained, so every instance's power is set here instead.
read_liberty $platform/lib/NLDM/$::env(BANK_MASTER).lib
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Power per instance. With a workload's table (POWER_TSV, from report_power of a simulated run) every cell and
# macro takes its own figure, the cells scaled up to the table's total for those the table does not name (the
# clock tree and repair buffers of a later stage). Each macro then gets its fixed figure on top, as sign-off
# adds it. Without a table the cells share IR_POWER_MW, less the macros' fixed figures, by area.
set fixed_power [dict create $::env(BANK_MASTER) [expr {$::env(BANK_MW) * 1e-3}] \
  $::env(SHADOW_MASTER) [expr {$::env(SHADOW_MW) * 1e-3}]]
set table_power [dict create]
set table_cells_w 0.0
if {[file exists $::env(POWER_TSV)]} {
  set stream [open $::env(POWER_TSV)]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] name master internal switching leakage total
    dict set table_power $name $total
    if {![dict exists $fixed_power $master]} {
      set table_cells_w [expr {$table_cells_w + $total}]
    }
  }
  close $stream
  puts "ir: power per instance from $::env(POWER_TSV)"
} else {
  puts "ir: no workload table, the cells' power by area"
}
set macros_w 0.0
set cells_w 0.0
set cell_power {}
set macro_total [dict create]
foreach db_inst [$block getInsts] {
  set name [$db_inst getName]
  set master [$db_inst getMaster]
  set plain [string map {\\ {}} $name]
  if {[dict size $table_power]} {
    set power [expr {[dict exists $table_power $plain] ? [dict get $table_power $plain] : 0.0}]
  } else {
    set power [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  if {[dict exists $fixed_power [$master getName]]} {
    if {![dict size $table_power]} {
      set power 0.0
    }
    set power [expr {$power + [dict get $fixed_power [$master getName]]}]
    set_pdnsim_inst_power -inst $name -power $power
    dict set macro_total $name $power
    set macros_w [expr {$macros_w + $power}]
  } elseif {![$master isBlock]} {
    lappend cell_power $db_inst $power
    set cells_w [expr {$cells_w + $power}]
  }
}
if {[dict size $table_power]} {
  set scale [expr {$table_cells_w / $cells_w}]
} else {
  set scale [expr {($::env(IR_POWER_MW) * 1e-3 - $macros_w) / $cells_w}]
}
puts [format "ir: power %.1f mW, macros %.1f mW, cells %.1f mW (cells scaled by %.3g)" \
  [expr {($macros_w + $scale * $cells_w) * 1e3}] [expr {$macros_w * 1e3}] [expr {$scale * $cells_w * 1e3}] $scale]

# Every instance's centre and power, for the grid budget
set table [open $out_dir/instances.csv w]
puts $table "name,x_um,y_um,power_w,macro"
foreach {db_inst power} $cell_power {
  set power [expr {$power * $scale}]
  set_pdnsim_inst_power -inst [$db_inst getName] -power $power
  set box [$db_inst getBBox]
  puts $table [format "%s,%.3f,%.3f,%.4e,0" [$db_inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $power]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_total [$inst getName]]} {
    set box [$inst getBBox]
    puts $table [format "%s,%.3f,%.3f,%.4e,1" [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      [dict get $macro_total [$inst getName]]]
  }
}
close $table

# Sources: the bump sites of each rail
set sources [dict create]
set stream [open $::env(BUMPS_FILE)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^sources\.(\S+)\s*=\s*\[(.*)\]\s*$} $line -> net points]} {
    dict set sources $net [regexp -all -inline {\["[^"]+",\s*([-0-9.]+),\s*([-0-9.]+)\]} $points]
  }
}
close $stream

# One solve a rail
set supply $::env(IR_SUPPLY_V)
foreach net {VDD VSS} volts [list $supply 0.0] {
  set vsrc $out_dir/$net.vsrc
  set stream [open $vsrc w]
  foreach {-> x y} [dict get $sources $net] {
    puts $stream "$x,$y,$::env(BUMP_SIZE_UM),$volts"
  }
  close $stream
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $out_dir/$net.voltage.csv -error_file $out_dir/$net.errors.txt

  # Worst instance pin and the mean over all pins
  set stream [open $out_dir/$net.voltage.csv]
  gets $stream
  set worst -1.0
  set total 0.0
  set count 0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] name pin layer x y voltage
    set drop [expr {abs($voltage - $volts)}]
    set total [expr {$total + $drop}]
    incr count
    if {$drop > $worst} {
      set worst $drop
      set worst_at [list $name $x $y]
    }
  }
  close $stream
  lassign $worst_at name x y
  puts [format "ir: %s worst %.2f mV (%.2f%% of %.2f V) at (%.1f, %.1f) um, %s, mean %.2f mV over %d pins" $net \
    [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $supply $x $y $name [expr {1e3 * $total / $count}] $count]
}

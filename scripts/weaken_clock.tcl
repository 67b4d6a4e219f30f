# Copy of a layout database with a weak leaf clock buffer and a detour of delay cells to one register
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(BANK_MASTER).lef
read_lef $platform/lef/$::env(SHADOW_MASTER).lef
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

set leaf ""
set most 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set clock_pins 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr clock_pins
    }
  }
  if {$clock_pins > $most} {
    set most $clock_pins
    set leaf $inst
  }
}
if {$leaf eq ""} {
  puts "weaken_clock: FAIL no buffer drives a register clock pin"
  exit 1
}

set old [[$leaf getMaster] getName]
regexp {_ASAP7_75t_(\w+)$} $old -> vt
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_$vt]
if {$weak eq "NULL" || ![$leaf swapMaster $weak]} {
  puts "weaken_clock: FAIL cannot swap [$leaf getName] to HB1xp67_ASAP7_75t_$vt"
  exit 1
}
puts "weaken_clock: [string map {\\ {}} [$leaf getName]] ($old, $most register clock pins) is now HB1xp67_ASAP7_75t_$vt"
set leaf_net [[$leaf findITerm Y] getNet]
puts "weaken_clock: leaf net [string map {\\ {}} [$leaf_net getName]]"
set loads [open $::env(LOADS_FILE) w]
foreach iterm [$leaf_net getITerms] {
  if {[$iterm isInputSignal]} {
    puts $loads [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  }
}
close $loads

# Detour: a chain of hold buffers in front of one register of that net, placed on the register
set register ""
foreach iterm [$leaf_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    set register [$iterm getInst]
  }
}
set clock_pin [$register findITerm CLK]
lassign [$register getLocation] x y
set previous $leaf_net
for {set stage 0} {$stage < $::env(DETOUR_CELLS)} {incr stage} {
  set cell [odb::dbInst_create $block $weak "weaken_clock_detour_$stage"]
  set net [odb::dbNet_create $block "weaken_clock_detour_net_$stage"]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $previous
  [$cell findITerm Y] connect $net
  set previous $net
}
$clock_pin disconnect
$clock_pin connect $previous
write_db $::env(OUTPUT_DB)
puts "weaken_clock: detour of $::env(DETOUR_CELLS) HB1xp67_ASAP7_75t_$vt to [string map {\\ {}} [$register getName]]/CLK"

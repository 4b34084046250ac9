#!/bin/bash
# Scan shift simulation through every chain of a level's layout netlist
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/sim_scan.sh [--odb FILE] [--port-odb FILE] [--break CASE] [--out DIR] port|top"
results=build/flow
port_odb=$results/itm_port/results/asap7/itm_port/base/6_final.odb
odb=""
break_case=""
out=""
level=""
while [ $# -gt 0 ]; do
  case "$1" in
    --odb) odb=$2; shift 2 ;;
    --port-odb) port_odb=$2; shift 2 ;;
    --break) break_case=$(realpath "$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    port|top) level=$1; shift ;;
    *) echo "$usage"; exit 1 ;;
  esac
done
[ -n "$level" ] || { echo "$usage"; exit 1; }

# chains per level, from the specification, Modes
case $level in
  port) chains=2; odb=${odb:-$port_odb}; port_odb=$odb ;;
  top) chains=8; odb=${odb:-$results/itm_top/results/asap7/itm_top/base/6_final.odb} ;;
esac
out=${out:-build/scan/$level${break_case:+_break}}
mkdir -p "$out"
out=$(realpath "$out")
rm -rf "$out/port" "$out"/{chains.txt,netlist.v,physical_cells.v,cells.v,trace.log,build.log,sim.log}

for tool in openroad yosys verilator timeout; do
  command -v $tool > /dev/null || { echo "SCAN FAIL: $tool not found"; exit 1; }
done
for file in "$odb" "$port_odb" ${break_case:+"$break_case"}; do
  [ -f "$file" ] || { echo "SCAN FAIL: no $file"; exit 1; }
done

# Chain trace and netlist, in an OpenROAD session on the database. The chains
# are stitched after placement, so no synthesis netlist has them.
cat > "$out/trace.tcl" << 'EOF'
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)

# partition chains, for a top chain that passes through a partition
set partition_chains {}
if {[info exists ::env(SCAN_PARTITION_CHAINS)]} {
  set handle [open $::env(SCAN_PARTITION_CHAINS)]
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) registers (\d+) invert (\d)} $line -> index registers invert]} {
      dict set partition_chains $index [list $registers $invert]
    }
  }
  close $handle
}

# Scan loads of a net, reached through buffers and inverters, each with the
# parity of the inverters and the count of cells on its way. A register's
# output also drives its functional loads, and only these are left out.
# The bound is a safeguard against loops: run t8's shift-mode hold repair
# put more than 16 buffers between scan_in[2] and its first register, which
# the earlier bound of 16 reported as a broken chain.
proc scan_loads {net parity depth} {
  set loads {}
  if {$depth > 64} {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
      lappend loads [list port $bterm $parity $depth]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match "SDF*" $master] && $pin eq "SI"} {
      lappend loads [list register $inst $parity $depth]
    } elseif {[string match "DLL*" $master] && $pin eq "D"} {
      lappend loads [list lockup $inst $parity $depth]
    } elseif {[[$inst getMaster] isBlock] && [string match "scan_in*" $pin]} {
      lappend loads [list partition $iterm $parity $depth]
    } elseif {[regexp {^(BUF|HB|INV)} $master kind] && $pin eq "A"} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        set flip [expr {$kind eq "INV"}]
        lappend loads {*}[scan_loads $next [expr {$parity ^ $flip}] [expr {$depth + 1}]]
      }
    }
  }
  return $loads
}

set scan_registers 0
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    incr scan_registers
  }
}

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}

# Each SDFH register inverts, since it has QN only.
set report [open $out/chains.txt w]
set failures 0
set on_chains 0
set chain_registers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set registers 0
  set own {}
  set lockups 0
  set buffers 0
  set invert 0
  set seen {}
  set error ""
  while {1} {
    if {$net eq "NULL"} {
      set error "open net after [llength $own] registers"
      break
    }
    set loads [scan_loads $net 0 0]
    if {[llength $loads] != 1} {
      set error "[llength $loads] scan loads on net [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind object parity depth
    set invert [expr {$invert ^ $parity}]
    incr buffers $depth
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        set error "reaches [$object getName]"
      }
      break
    }
    if {[dict exists $seen $object]} {
      set error "loop at [$object getName]"
      break
    }
    dict set seen $object 1
    switch $kind {
      register {
        lappend own $object
        incr registers
        set invert [expr {!$invert}]
        set net [[$object findITerm QN] getNet]
      }
      lockup {
        incr lockups
        set net [[$object findITerm Q] getNet]
      }
      partition {
        set pin [[$object getMTerm] getName]
        regexp {\[(\d+)\]} $pin -> index
        if {![dict exists $partition_chains $index]} {
          set error "no partition chain $index"
          break
        }
        lassign [dict get $partition_chains $index] length flip
        incr registers $length
        set invert [expr {$invert ^ $flip}]
        set net [[[$object getInst] findITerm "scan_out\[$index\]"] getNet]
      }
    }
  }
  dict set chain_registers $chain $own
  incr on_chains [llength $own]
  if {$error ne ""} {
    puts $report "chain $chain broken, $error"
    incr failures
  } else {
    puts $report "chain $chain registers $registers invert $invert own [llength $own] lockups $lockups buffers $buffers"
  }
}
puts $report "level registers $on_chains of $scan_registers on chains"
if {$on_chains != $scan_registers} {
  incr failures
}
close $report

# A break case swaps the scan inputs of two registers after the trace, so the
# simulation still expects the intact chain.
if {[info exists ::env(SCAN_BREAK)]} {
  set handle [open $::env(SCAN_BREAK)]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^swap chain (\d+) registers (\d+) (\d+)$} $line -> chain first second]} {
      error "scan: break case line not understood: $line"
    }
    set pins {}
    foreach position [list $first $second] {
      set inst [lindex [dict get $chain_registers $chain] $position]
      if {$inst eq ""} {
        error "scan: chain $chain has no register $position"
      }
      lappend pins [$inst findITerm SI]
    }
    lassign $pins pin_a pin_b
    set net_a [$pin_a getNet]
    set net_b [$pin_b getNet]
    $pin_a disconnect
    $pin_b disconnect
    $pin_a connect $net_b
    $pin_b connect $net_a
    puts "scan: chain $chain, registers $first and $second swap scan inputs"
  }
  close $handle
}

# Taps, fill and decap have no signal pins and get empty modules.
set stubs [open $out/physical_cells.v w]
set written {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $written [$master getName]]} {
    continue
  }
  dict set written [$master getName] 1
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    puts $stubs "module [$master getName]; endmodule"
  }
}
close $stubs

write_verilog $out/netlist.v
if {$failures} {
  puts "scan: trace failed, see $out/chains.txt"
  exit 1
}
EOF

# trace one database into a folder of its own
trace() {
  local database=$1 folder=$2
  mkdir -p "$folder"
  SCAN_ODB=$(realpath "$database") SCAN_OUT=$folder \
    timeout 600 openroad -no_init -no_splash -exit "$out/trace.tcl" > "$folder/trace.log" 2>&1 \
    || { tail -n 20 "$folder/trace.log"; cat "$folder/chains.txt" 2> /dev/null; echo "SCAN FAIL: trace of $database"; exit 1; }
  grep '^scan:' "$folder/trace.log" || true
}

netlists=()
stubs=()
if [ "$level" = top ]; then
  trace "$port_odb" "$out/port"
  echo "partition chains, from $port_odb:"
  cat "$out/port/chains.txt"
  netlists+=("$out/port/netlist.v")
  stubs+=("$out/port/physical_cells.v")
  export SCAN_PARTITION_CHAINS=$out/port/chains.txt
fi
[ -z "$break_case" ] || export SCAN_BREAK=$break_case
trace "$odb" "$out"
unset SCAN_BREAK SCAN_PARTITION_CHAINS
echo "$level chains, from $odb:"
cat "$out/chains.txt"
netlists+=("$out/netlist.v")
stubs+=("$out/physical_cells.v")

found=$(grep -c '^chain [0-9]* registers' "$out/chains.txt" || true)
[ "$found" -eq "$chains" ] || { echo "SCAN FAIL: $found chains traced, $chains expected"; exit 1; }
plusargs=$(awk '/^chain [0-9]+ registers/ { printf "+length%d=%d +invert%d=%d ", $2, $4, $2, $6 }' "$out/chains.txt")

# Cell models from the kit's Liberty, typical corner of every flavour in the flow
nldm=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libraries=()
for flavour in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    libraries+=("$(ls "$nldm"/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib.gz | head -n 1)")
  done
  libraries+=("$nldm/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib")
done
for library in "${libraries[@]}"; do
  [ -f "$library" ] || { echo "SCAN FAIL: no Liberty $library" >&2; exit 1; }
  echo "read_liberty -ignore_miss_func $library"
done > "$out/cells.ys"
echo "write_verilog -noattr $out/cells.v" >> "$out/cells.ys"
yosys -q -l "$out/cells.log" -s "$out/cells.ys" > /dev/null || { tail -n 20 "$out/cells.log"; echo "SCAN FAIL: cell models"; exit 1; }

# taps and fill of both levels, each once
cat "${stubs[@]}" | sort -u > "$out/physical_stubs.v"
sources=("$out/cells.v" "$out/physical_stubs.v" tests/sim/scan_icg.v "${netlists[@]}" tests/sim/scan_tb.sv)
defines=(+define+SCAN_CHAINS=$chains)

# The SRAMs are on no chain, so empty models stand in for them.
if [ "$level" = top ]; then
  sources+=(tests/sim/scan_sram.v)
  defines+=(+define+SCAN_TOP)
fi

# A few thousand cycles of shift take seconds, so the build is kept short. The
# DFG optimizer alone took half of it at the top, and the C++ is built at -O0.
start=$(date +%s)
verilator --binary --timing -j 2 -fno-dfg --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module scan_tb -Mdir "$out/obj" "${defines[@]}" "${sources[@]}" > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; echo "SCAN FAIL: Verilator build"; exit 1; }
built=$(date +%s)

status=0
timeout 1200 "$out/obj/Vscan_tb" $plusargs > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
echo "build $((built - start)) s, simulation $(($(date +%s) - built)) s"
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$out/sim.log" || grep -q 'FAIL' "$out/sim.log"; then
  echo "SCAN FAIL: $level (simulator status $status)"
  exit 1
fi
echo "SCAN PASS: $level"

#!/bin/bash
# Clock transition and scan_en timing of released configurations, on their routed databases.
#
#   scripts/shift_clocks.sh OUT CONFIG...   each level of each configuration (a0 b0 1250 c0 c1 d0 e0)
#   scripts/shift_clocks.sh OUT cases       the planted cases, which must each fail on their words
#
# Each level is read alone, the top flat over its partitions' netlists and parasitics. The clock
# transition check (scripts/clock_transition.tcl) holds every clock pin to CLOCK_LIMIT_PS in func and
# shift at SS and FF; the scan_en check (scripts/flat_timing.tcl in shift) times scan_en into every scan
# enable and clock-gate test enable, setup and hold, at SS and FF. ROUTER, PLATFORM_DIR, CLOCK_LIMIT_PS
# and CHECK_TIMEOUT come from the environment. Exit 1 on any failure, missing input or unread result.
set -u
out=$1
shift
: "${ROUTER:?}" "${PLATFORM_DIR:?}" "${CLOCK_LIMIT_PS:?}" "${CHECK_TIMEOUT:=900}"
partitions="u_subtree0 u_subtree1 u_subtree2 u_subtree3"

# Level of a configuration: "netlists|parasitics|partition parasitics|constraints prefix"
level_of() {
  case "$1" in
    a0/mrt_subtree) echo "build/mrt_subtree/pnr/8_finish.v|build/mrt_subtree/pnr/8_finish.spef||constraints/mrt_subtree" ;;
    a0/mrt) echo "build/mrt/pnr/8_finish.v build/mrt_subtree/pnr/8_finish.v|build/mrt/pnr/8_finish.spef|build/mrt_subtree/pnr/8_finish.spef|constraints/mrt" ;;
    b0/mrt_subtree) echo "build/mrt_subtree/eco/9_eco.v|build/mrt_subtree/eco/9_eco.spef||constraints/mrt_subtree.b0" ;;
    b0/mrt) echo "build/mrt/eco/9_eco.v build/mrt_subtree/eco/9_eco.v|build/mrt/eco/9_eco.spef|build/mrt_subtree/eco/9_eco.spef|constraints/mrt.b0" ;;
    1250/mrt_subtree) echo "build/1250/mrt_subtree/pnr/8_finish.v|build/1250/mrt_subtree/pnr/8_finish.spef||constraints/mrt_subtree.1250" ;;
    1250/mrt) echo "build/1250/mrt/pnr/8_finish.v build/1250/mrt_subtree/pnr/8_finish.v|build/1250/mrt/pnr/8_finish.spef|build/1250/mrt_subtree/pnr/8_finish.spef|constraints/mrt.1250" ;;
    c0/mrt_subtree) echo "build/c0/mrt_subtree/pnr/8_finish.v|build/c0/mrt_subtree/pnr/8_finish.spef||constraints/mrt_subtree.c0" ;;
    c0/mrt) echo "build/c0/mrt/pnr/8_finish.v build/c0/mrt_subtree/pnr/8_finish.v|build/c0/mrt/pnr/8_finish.spef|build/c0/mrt_subtree/pnr/8_finish.spef|constraints/mrt.c0" ;;
    c1/mrt) echo "build/c1/mrt/eco/9_c1.v build/c0/mrt_subtree/pnr/8_finish.v|build/c1/mrt/eco/9_c1.spef|build/c0/mrt_subtree/pnr/8_finish.spef|constraints/mrt.c0" ;;
    d0/mrt) echo "build/d0/mrt/pnr/8_finish.v build/c0/mrt_subtree/pnr/8_finish.v|build/d0/mrt/pnr/8_finish.spef|build/c0/mrt_subtree/pnr/8_finish.spef|constraints/mrt.c0" ;;
    e0/mrt_subtree) echo "build/e0/mrt_subtree/pnr/8_finish.v|build/e0/mrt_subtree/pnr/8_finish.spef||constraints/mrt_subtree.c0" ;;
    e0/mrt) echo "build/e0/mrt/pnr/8_finish.v build/e0/mrt_subtree/pnr/8_finish.v|build/e0/mrt/pnr/8_finish.spef|build/e0/mrt_subtree/pnr/8_finish.spef|constraints/mrt.c0" ;;
    *) return 1 ;;
  esac
}

# C1 and D0 are tops over C0's partition, which C0's entry judges
levels_of() {
  case "$1" in
    c1|d0) echo mrt ;;
    a0|b0|1250|c0|e0) echo mrt_subtree mrt ;;
    *) return 1 ;;
  esac
}

# One session: session SCRIPT LEVEL "netlists" SPEF BLOCK_SPEF MODE CORNER SDC LOG; prints its result lines
session() {
  local script=$1 level=$2 netlists=$3 spef=$4 block_spef=$5 mode=$6 corner=$7 sdc=$8 log=$9
  local instances=""
  [ "$level" = mrt ] && instances=$partitions
  TOP=$level NETLISTS="$netlists" SPEF=$spef BLOCK_SPEF=$block_spef BLOCK_INSTANCES="$instances" MODE=$mode \
    SDC=$sdc CORNER=$corner CLOCK_LIMIT_PS=$CLOCK_LIMIT_PS PLATFORM_DIR=$PLATFORM_DIR \
    timeout "$CHECK_TIMEOUT" "$ROUTER" -exit "scripts/$script" > "$log" 2>&1
  local status=$?
  if ! grep -E '^(FIGURE|PASS|FAIL)' "$log"; then
    echo "FAIL $log: no result"
    return 1
  fi
  if [ $status != 0 ] || ! grep -q '^PASS' "$log"; then
    return 1
  fi
}

# Both checks on one level of one configuration
check_level() {
  local config=$1 level=$2 entry netlists spef block_spef prefix status=0
  entry=$(level_of "$config/$level") || { echo "FAIL no level $level in configuration $config"; return 1; }
  IFS='|' read -r netlists spef block_spef prefix <<< "$entry"
  mkdir -p "$out/$config"
  for mode in func shift; do
    for corner in SS FF; do
      echo "$config $level clock transition $mode $corner"
      session clock_transition.tcl "$level" "$netlists" "$spef" "$block_spef" $mode $corner "$prefix.$mode.sdc" \
        "$out/$config/$level.clock.$mode.$corner.log" || status=1
    done
  done
  for corner in SS FF; do
    echo "$config $level scan_en shift $corner"
    session flat_timing.tcl "$level" "$netlists" "$spef" "$block_spef" shift $corner "$prefix.shift.sdc" \
      "$out/$config/$level.scan_en.$corner.log" || status=1
  done
  return $status
}

# A planted case must fail, with its words in a FAIL line: expect_failure NAME WORDS SCRIPT LEVEL ...
expect_failure() {
  local name=$1 words=$2
  shift 2
  local log="$out/cases/$name.log"
  if session "$@" "$log" > /dev/null; then
    echo "FAIL planted case $name passes"
    return 1
  elif grep -q "^FAIL.*$words" "$log"; then
    echo "PASS planted case $name fails: $(grep -m 1 '^FAIL' "$log")"
  else
    echo "FAIL planted case $name does not fail on '$words': $(grep -m 1 '^FAIL' "$log")"
    return 1
  fi
}

# Planted cases on E0's partition: one queue RAM's clock gate made the weakest size (ICGx1), which
# slows that RAM's clock past 80 ps; and the shift constraints with scan_en held at 1 again, which
# leaves it untimed
cases() {
  local entry netlists spef block_spef prefix status=0
  entry=$(level_of e0/mrt_subtree)
  IFS='|' read -r netlists spef block_spef prefix <<< "$entry"
  mkdir -p "$out/cases"
  [ -r "$netlists" ] || { echo "FAIL no $netlists"; return 1; }
  local gate
  gate=$(grep -m 1 -E '^ *ICGx5_ASAP7_75t_[A-Z]+ [^ ]*ram_gate' "$netlists" | awk '{print $2}')
  [ -n "$gate" ] || { echo "FAIL no RAM clock gate in $netlists"; return 1; }
  sed -E "s/^( *)ICGx5_ASAP7_75t_([A-Z]+) ($(printf '%s' "$gate" | sed 's/[][\.*^$/]/\\&/g')) /\1ICGx1_ASAP7_75t_\2 \3 /" \
    "$netlists" > "$out/cases/weak_ram_gate.v"
  if cmp -s "$netlists" "$out/cases/weak_ram_gate.v"; then
    echo "FAIL the gate $gate was not replaced"
    return 1
  fi
  echo "planted: $gate as ICGx1"
  expect_failure weak_ram_gate "clock pins over" clock_transition.tcl mrt_subtree "$out/cases/weak_ram_gate.v" \
    "$spef" "" func SS "$prefix.func.sdc" || status=1
  { cat "$prefix.shift.sdc"; echo 'set_case_analysis 1 [get_ports scan_en]'; } > "$out/cases/scan_en_held.sdc"
  # The copy sources its neighbours from the constraints folder
  sed -i "s|\[file dirname \[info script\]\]|$(pwd)/constraints|" "$out/cases/scan_en_held.sdc"
  expect_failure scan_en_held "no setup path from scan_en" flat_timing.tcl mrt_subtree "$netlists" "$spef" "" \
    shift SS "$out/cases/scan_en_held.sdc" || status=1
  return $status
}

status=0
for config in "$@"; do
  if [ "$config" = cases ]; then
    cases || status=1
    continue
  fi
  levels=$(levels_of "$config") || { echo "FAIL no configuration $config"; status=1; continue; }
  for level in $levels; do
    check_level "$config" "$level" || status=1
  done
done
exit $status

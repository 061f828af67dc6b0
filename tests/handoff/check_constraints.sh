#!/usr/bin/env bash
# Usage: tests/handoff/check_constraints.sh VIEWS_DIR [SDC_DIR]
set -uo pipefail
cd "$(dirname "$0")/../.."

views=${1:?views folder}
sdc_dir=${2:-$views}
work=$sdc_dir/constraints_check
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_1P_512x32_c2_bm_bist
modes="func shift capture mbist"
export TMPDIR=/tmp

fail() {
    echo "FAIL constraints: $*"
    exit 1
}

[ -s "$views/punelo_top.v" ] || fail "$views/punelo_top.v not found"
command -v openroad > /dev/null || fail "missing tool openroad"
mkdir -p "$work"

# Each mode in a fresh session on the hand-off netlist, as chip timing reads it. A name in an SDC that
# matches nothing is only a warning to the timer, so every warning fails here, but for the pad fillers
# and corners that have no timing view (ORD-2011).
summary=""
for mode in $modes; do
    [ -s "$sdc_dir/$mode.sdc" ] || fail "$sdc_dir/$mode.sdc not found"
    cat > "$work/$mode.tcl" <<EOF
foreach lef [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_io/lef/sg13g2_io.lef $kit/sg13g2_sram/lef/$sram.lef] {
    read_lef \$lef
}
foreach lib [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib] {
    read_liberty \$lib
}
read_verilog $views/punelo_top.v
link_design punelo_top
read_sdc $sdc_dir/$mode.sdc
puts "clocks [llength [all_clocks]]"
EOF
    openroad -no_splash -exit -threads 1 "$work/$mode.tcl" > "$work/$mode.log" 2>&1 \
        || fail "$mode: OpenROAD stopped, see $work/$mode.log"
    grep -E "^\[?(WARNING|ERROR)|^Warning|^Error" "$work/$mode.log" | grep -v "ORD-2011" > "$work/$mode.warnings"
    [ -s "$work/$mode.warnings" ] && fail "$mode: $(head -1 "$work/$mode.warnings"), see $work/$mode.log"
    clocks=$(awk '/^clocks/ {print $2}' "$work/$mode.log")
    [ -n "$clocks" ] && [ "$clocks" -gt 0 ] || fail "$mode: no clock defined"
    summary+="$mode $clocks clocks, "
done
echo "PASS constraints: ${summary%, }, every name found on the hand-off netlist"

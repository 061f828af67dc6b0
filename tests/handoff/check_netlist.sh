#!/usr/bin/env bash
# Usage: tests/handoff/check_netlist.sh NETLIST [WORK_DIR]
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:?netlist}
work=${2:-$(dirname "$netlist")/netlist_check}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=RM_IHPSG13_1P_512x32_c2_bm_bist
export TMPDIR=/tmp

fail() {
    echo "FAIL netlist: $*"
    exit 1
}

[ -s "$netlist" ] || fail "$netlist not found"
for tool in yosys openroad; do
    command -v $tool > /dev/null || fail "missing tool $tool"
done
mkdir -p "$work"

# YOSYS
# The kit's views as black boxes, so every instance must name a kit cell or the SRAM. The pads come
# from the kit's Verilog, because the pad-ring fillers and corners have no Liberty view.
yosys -q -l "$work/yosys.log" -p "
    read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    read_verilog -lib $kit/sg13g2_io/verilog/sg13g2_io.v
    read_liberty -lib $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
    read_verilog $netlist
    hierarchy -check -top punelo_top
    tee -o $work/yosys_stat.txt stat" > /dev/null 2>&1 \
    || fail "Yosys could not read or link $netlist, see $work/yosys.log"
yosys_cells=$(awk '/^ +[0-9]+ +cells$/ {print $1; exit}' "$work/yosys_stat.txt")
yosys_ports=$(awk '/^ +[0-9]+ +port bits$/ {print $1; exit}' "$work/yosys_stat.txt")
[ -n "$yosys_cells" ] && [ -n "$yosys_ports" ] || fail "no cell or port count in $work/yosys_stat.txt"

# OPENROAD
cat > "$work/link.tcl" <<EOF
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef
read_verilog $netlist
link_design punelo_top
set block [ord::get_db_block]
puts "instances [llength [\$block getInsts]] ports [llength [\$block getBTerms]]"
EOF
openroad -no_splash -exit -threads 1 "$work/link.tcl" > "$work/openroad.log" 2>&1 \
    || fail "OpenROAD could not link $netlist, see $work/openroad.log"
# Only timing views are missing here, which ORD-2011 reports for every cell.
grep -E "\[(ERROR|WARNING) [A-Z]+-[0-9]+\]" "$work/openroad.log" | grep -v -q "ORD-2011" \
    && fail "errors or warnings while linking, see $work/openroad.log"
read -r openroad_cells openroad_ports < <(awk '/^instances/ {print $2, $4}' "$work/openroad.log")
[ -n "${openroad_cells:-}" ] || fail "no instance count in $work/openroad.log"

# VERDICT
summary="Yosys $yosys_cells cells and $yosys_ports ports, OpenROAD $openroad_cells instances and $openroad_ports ports"
[ "$yosys_cells" -eq "$openroad_cells" ] || fail "the tools disagree: $summary"
[ "$yosys_ports" -eq 64 ] && [ "$openroad_ports" -eq 64 ] || fail "64 signal ports expected: $summary"
echo "PASS netlist: $summary, linked in fresh sessions"

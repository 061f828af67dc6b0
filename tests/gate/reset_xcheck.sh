#!/usr/bin/env bash
check="reset X check"
source "$(dirname "$0")/common.sh"

window_us=${WINDOW_US:-10}

# CELL MODELS
# Each flop and latch output gets a 10 ps delay in a copy of the kit's models, so that a flop behind
# a clock gate or clock buffer still takes the old value of a flop on the ungated clock.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.01 (\2, /' $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $work/sg13g2_stdcell_qdelay.v
delayed=$(grep -c "buf #0.01 (Q" $work/sg13g2_stdcell_qdelay.v)
[ "$delayed" -ge 20 ] || fail "only $delayed flop outputs delayed in the cell models"

# SIMULATION
iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o $work/reset_xcheck.vvp \
    $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $work/sg13g2_stdcell_qdelay.v $kit/sg13g2_io/verilog/sg13g2_io.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
    "$netlist" tests/gate/reset_xcheck_tb.v > $work/reset_xcheck.build.log 2>&1 \
    || fail "Icarus build, see $work/reset_xcheck.build.log"
timeout 900 vvp -n $work/reset_xcheck.vvp +window_us=$window_us > $work/reset_xcheck.log 2>&1
status=$?
grep -E "^(synchronizers|unknown|window)" $work/reset_xcheck.log
[ $status -eq 0 ] || fail "simulation ended with status $status, see $work/reset_xcheck.log"

# VERDICT
summary=$(grep "^window" $work/reset_xcheck.log)
[ -n "$summary" ] || fail "no summary in $work/reset_xcheck.log"
grep -q "^synchronizers released 1\{24\}$" $work/reset_xcheck.log || fail "a reset synchronizer has not released; $summary"
counts=($(echo "$summary" | grep -o "[0-9]\+" | tail -5))
[ ${#counts[@]} -eq 5 ] || fail "cannot parse '$summary'"
read -r unknown crs_dv_high tdo_high fe_e_edges fe_n_edges <<< "${counts[*]}"
edges=$(awk -v w=$window_us 'BEGIN {print int(w * 1000 / 25) - 1}')
bad=0
[ "$unknown" -eq 0 ] || { echo "$unknown samples with an unknown output"; bad=$((bad + 1)); }
[ "$crs_dv_high" -eq 0 ] || { echo "crs_dv rose with every link down"; bad=$((bad + 1)); }
[ "$tdo_high" -eq 0 ] || { echo "tdo rose with the TAP in reset"; bad=$((bad + 1)); }
[ "$fe_e_edges" -ge "$edges" ] && [ "$fe_n_edges" -ge "$edges" ] \
    || { echo "forwarded clocks gave $fe_e_edges and $fe_n_edges edges, expected $edges"; bad=$((bad + 1)); }

[ $bad -eq 0 ] || fail "$bad problems; $summary, $((SECONDS - started)) s"
echo "PASS $check: $summary, $((SECONDS - started)) s"

#!/bin/sh
# Receive DSP and transmit mapping against the model vectors; a planted bit error must fail.
set -u
cd "$(dirname "$0")/../../.."
BUILD=${BUILD:-build/dsp/unit}
mkdir -p "$BUILD"
CASES=tests/cases
RX_RTL="rtl/rx_interp.v rtl/rx_ffe.v rtl/rx_slicer.v rtl/rx_ted.v rtl/rx_loop_filter.v rtl/rx_nco.v"
VFLAGS="--binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED"
STATUS=0

# BUILD
for taps in 4 6 8; do
    verilator $VFLAGS -GFFE_TAPS=$taps --top-module tb_dsp_rx -Mdir "$BUILD/rx$taps" \
        tests/unit/dsp/tb_dsp_rx.v $RX_RTL > "$BUILD/build_rx$taps.log" 2>&1 || { echo "build rx$taps failed"; exit 1; }
done
verilator $VFLAGS --top-module tb_dsp_tx -Mdir "$BUILD/tx" \
    tests/unit/dsp/tb_dsp_tx.v rtl/tx_pam8_map.v rtl/tx_preemph.v > "$BUILD/build_tx.log" 2>&1 || { echo "build tx failed"; exit 1; }

run_rx() {
    expect=$1; taps=$2; name=$3; shift 3
    log="$BUILD/$name.log"
    "$BUILD/rx$taps/Vtb_dsp_rx" "$@" > "$log" 2>&1
    result=$(grep -c "^BENCH PASS" "$log")
    summary=$(grep "^decisions\|^symbols" "$log" | sed ':a;N;$!ba;s/\n/, /g')
    if [ "$expect" = pass ] && [ "$result" = 1 ]; then
        echo "pass  $name: $summary"
    elif [ "$expect" = fail ] && [ "$result" = 0 ]; then
        echo "pass  $name: planted error caught ($(grep -m1 mismatch "$log"))"
    else
        echo "FAIL  $name: $summary"
        STATUS=1
    fi
}

# RECEIVE CASES
for mode in 0 1 2 3; do
    run_rx pass 4 "t4_fast_mode$mode" +samples=$CASES/dsp_rx_t4_fast_samples.hex \
        +expect=$CASES/dsp_rx_t4_fast_expect.hex +samples_count=2600 +mode=$mode +seed=$mode
    run_rx pass 6 "t6_fast_mode$mode" +samples=$CASES/dsp_rx_t6_fast_samples.hex \
        +expect=$CASES/dsp_rx_t6_fast_expect.hex +samples_count=2600 +mode=$mode +seed=$mode
    run_rx pass 6 "t6_slow_mode$mode" +samples=$CASES/dsp_rx_t6_slow_samples.hex \
        +expect=$CASES/dsp_rx_t6_slow_expect.hex +samples_count=2600 +mode=$mode +seed=$mode
    run_rx pass 8 "t8_slow_mode$mode" +samples=$CASES/dsp_rx_t8_slow_samples.hex \
        +expect=$CASES/dsp_rx_t8_slow_expect.hex +samples_count=2600 +mode=$mode +seed=$mode
done
run_rx pass 6 t6_fast_restart +samples=$CASES/dsp_rx_t6_fast_samples.hex \
    +expect=$CASES/dsp_rx_t6_fast_expect.hex +samples_count=2600 +mode=1 +restart_at=700
run_rx pass 6 t6_hold +samples=$CASES/dsp_rx_t6_hold_samples.hex \
    +expect=$CASES/dsp_rx_t6_hold_expect.hex +samples_count=1200 +adapt=0 +mode=1

# CLEAN LINE
# Samples of 12.5 times the level, no offset, noise or echo, with runs at -7 and +7. Every decision
# after the first 3000 symbols must equal the level sent.
for taps in 4 6 8; do
    run_rx pass $taps "t${taps}_line" +line_samples=120000 +mode=0
done

# PLANTED ERRORS
# One sample bit flipped late in the stream, and one symbol bit flipped in the expected output.
python3 - "$CASES" "$BUILD" <<'PY'
import sys
cases, build = sys.argv[1], sys.argv[2]
lines = open(cases + "/dsp_rx_t6_fast_samples.hex").read().splitlines()
lines[1501] = "%02x" % (int(lines[1501], 16) ^ 0x04)
open(build + "/planted_samples.hex", "w").write("\n".join(lines) + "\n")
lines = open(cases + "/dsp_rx_t6_fast_expect.hex").read().splitlines()
word = int(lines[1201], 16) ^ (1 << 152)
lines[1201] = "%043x" % word
open(build + "/planted_expect.hex", "w").write("\n".join(lines) + "\n")
PY
run_rx fail 6 planted_sample +samples=$BUILD/planted_samples.hex \
    +expect=$CASES/dsp_rx_t6_fast_expect.hex +samples_count=2600 +mode=0
run_rx fail 6 planted_expect +samples=$CASES/dsp_rx_t6_fast_samples.hex \
    +expect=$BUILD/planted_expect.hex +samples_count=2600 +mode=0
run_rx fail 4 planted_line +line_samples=120000 +mode=0 +flip_at=60000
# The time reference moves by 3/64 sample, so that every symbol within 1/64 of its peak misses.
run_rx fail 4 planted_time +line_samples=120000 +mode=0 +timing_shift=3

# TRANSMIT
"$BUILD/tx/Vtb_dsp_tx" > "$BUILD/tx.log" 2>&1
if grep -q "^BENCH PASS" "$BUILD/tx.log"; then
    echo "pass  tx: $(grep '^codes' "$BUILD/tx.log")"
else
    echo "FAIL  tx: $(grep '^codes' "$BUILD/tx.log")"
    STATUS=1
fi

python3 - "$CASES" "$BUILD" <<'PY'
import sys
cases, build = sys.argv[1], sys.argv[2]
lines = open(cases + "/dsp_tx_expect.hex").read().splitlines()
lines[900] = "%06x" % (int(lines[900], 16) ^ 0x000001)
open(build + "/planted_tx.hex", "w").write("\n".join(lines) + "\n")
PY
"$BUILD/tx/Vtb_dsp_tx" +vectors=$BUILD/planted_tx.hex > "$BUILD/tx_planted.log" 2>&1
if grep -q "^BENCH FAIL" "$BUILD/tx_planted.log"; then
    echo "pass  tx_planted: planted error caught ($(grep -m1 mismatch "$BUILD/tx_planted.log"))"
else
    echo "FAIL  tx_planted: planted error not caught"
    STATUS=1
fi

exit $STATUS

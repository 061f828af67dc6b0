#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."

here=tests/unit/datapath
out=${OUT:-build/datapath/unit}
mkdir -p "$out"

src=${RTL_DIR:-rtl}
rtl="$src/sync_2ff.v $src/sram_512x32.v $src/cdc_fifo.v $src/fe_rx_ddr.v $src/fe_tx_ddr.v
     $src/rx_sample_fifo.v $src/tx_dac_fifo.v $src/tx_rmii.v $src/rx_rmii.v $src/tx_buffer.v $src/rx_buffer.v"
models="$here/sram_model.v $here/cells.v"

# BENCHES AND THEIR PLANTED ERRORS
# Each planted error is paired with the check that must report it; an RTL
# assertion is named by the module that holds it.
declare -A planted
planted[tb_cdc_fifo]="order:data order:one_side room:room depth:full reset:reset_room drain:stall traffic:idle"
planted[tb_frontend]="data:data count:count restart:restart overflow:no_overflow room:room pad:pad pad:ignore_room
    sof:sof fe_count:fe_count clock:clock_stuck underrun:no_underrun reset:reset_code stimulus:short_stall traffic:no_feed
    test_select:test_select"
planted[tb_rmii]="tx_bytes:tx_data tx_bad:tx_bad tx_bad:tx_boundary tx_sfd:tx_sfd tx_down:tx_down rx_frames:rx_data
    rx_preamble:rx_preamble rx_gap:rx_gap rx_start:rx_start rx_underrun:rx_underrun rx_abort:rx_abort rx_down:rx_down
    rx_idle:rx_idle tx_port0:tx_port0 rx_port0:rx_port0 rx_cut:rx_cut rx_reset_gap:reset_gap
    rx_reset_hit:reset_late"
planted[tb_buffers]="tx_frames:tx_data tx_start:tx_start tx_discard:tx_claim tx_overflow:tx_overflow tx_flush:tx_flush
    men:men rx_frames:rx_data rx_start:rx_start rx_abort:rx_abort rx_room:rx_room short_gap:short_gap
    rx_flush:rx_flush rx_rate:rx_rate bist_pass:bist_early bist_detect:bist_no_fault bist_clear:bist_clear
    tx_buffer:assert_men rx_buffer:assert_men_rx tx_cut:tx_cut tx_flags:tx_flags rx_flags:rx_flags
    tx_level:tx_level tx_level:tx_lag tx_next:tx_next"

# The buffer bench runs again on the receive buffer that ports 1 to 3 build, without its output stage.
declare -A form
form[tb_buffers_direct]="tb_buffers -GOUTPUT_STAGE=0"
planted[tb_buffers_direct]=${planted[tb_buffers]}

failed=0

build() {
    local bench=$1
    local top
    local options
    read -r top options <<< "${form[$bench]:-$bench}"
    verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style $options \
        --top-module "$top" -Mdir "$out/$bench" -o "$bench" \
        $rtl $models "$here/$top.sv" > "$out/$bench.build.log" 2>&1
}

run() {
    local bench=$1
    local log=$2
    shift 2
    timeout 120 "$out/$bench/$bench" "$@" > "$log" 2>&1
    grep -q '^BENCH PASS' "$log" && ! grep -q -e '^BENCH FAIL' -e '^FAIL' -e '%Error' "$log"
}

benches=("$@")
[ ${#benches[@]} -gt 0 ] || benches=("${!planted[@]}")

for bench in "${benches[@]}"; do
    if ! build "$bench"; then
        echo "FAIL $bench: build, see $out/$bench.build.log"
        failed=$((failed + 1))
        continue
    fi

    if run "$bench" "$out/$bench.log"; then
        echo "pass $bench"
    else
        echo "FAIL $bench, see $out/$bench.log"
        grep -m 5 '^FAIL' "$out/$bench.log"
        failed=$((failed + 1))
    fi

    for entry in ${planted[$bench]}; do
        check=${entry%%:*}
        error=${entry#*:}
        log=$out/$bench.plant_$error.log
        if run "$bench" "$log" "+plant=$error"; then
            echo "FAIL $bench: planted error $error was not caught"
            failed=$((failed + 1))
        elif grep -q -e "^FAIL $check" -e "%Error: $check.v:[0-9]*: Assertion failed" "$log"; then
            echo "pass $bench: planted error $error caught by check $check"
        else
            echo "FAIL $bench: planted error $error not reported by check $check, see $log"
            failed=$((failed + 1))
        fi
    done
done

echo "$failed failed"
[ "$failed" -eq 0 ]

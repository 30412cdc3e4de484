#!/usr/bin/env bash
# Each of the project's own checks is run once on a bad input and must fail there.
set -u -o pipefail
cd "$(dirname "$0")/.."

work=build/selftest
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

expect_failure() {
    local name=$1 pattern=$2
    shift 2
    if "$@" > "$work/$name.log" 2>&1; then
        echo "FAIL  $name: the check passed on a bad input"
        failed=$((failed + 1))
    elif grep -q -- "$pattern" "$work/$name.log"; then
        echo "PASS  $name: failed as it should ($(grep -m1 -- "$pattern" "$work/$name.log"))"
        passed=$((passed + 1))
    else
        echo "FAIL  $name: failed without saying '$pattern', see $work/$name.log"
        failed=$((failed + 1))
    fi
}

# floorplan check on a database with one SRAM turned over
good=${BUILD_DIR:-build/kasos_efc}/3_place.odb
if [ -f "$good" ]; then
    GOOD_DB=$good BAD_DB=$work/rotated.odb openroad -no_init -exit tests/faults/rotate_sram.tcl > "$work/rotate.log" 2>&1
    if ! grep -q "^turning" "$work/rotate.log" || [ ! -f "$work/rotated.odb" ]; then
        echo "FAIL  check_floorplan: the fault could not be planted, see $work/rotate.log"
        failed=$((failed + 1))
    else
    expect_failure check_floorplan "FAIL  macro orientation" \
        env PLACE_DB=$work/rotated.odb openroad -no_init -exit scripts/check_floorplan.tcl
    fi
    # floorplan check on a database whose chain 2 reaches scan_out past its gate
    GOOD_DB=$good BAD_DB=$work/ungated.odb openroad -no_init -exit tests/faults/ungate_scan_out.tcl > "$work/ungate.log" 2>&1
    if ! grep -q "^bypassing" "$work/ungate.log" || [ ! -f "$work/ungated.odb" ]; then
        echo "FAIL  check_floorplan: the scan_out fault could not be planted, see $work/ungate.log"
        failed=$((failed + 1))
    else
        expect_failure check_floorplan_scan_out "FAIL  scan_out gating" \
            env PLACE_DB=$work/ungated.odb openroad -no_init -exit scripts/check_floorplan.tcl
    fi
    # floorplan check on a placed database with a spare flop wired in on frame_hold_reg's clock, a plain flop now
    GOOD_DB=$good BAD_DB=$work/wired_place.odb USED_LIST=$work/wired_place.txt openroad -no_init -exit tests/faults/wire_spares.tcl \
        > "$work/wire_place.log" 2>&1
    if ! grep -q "^wiring" "$work/wire_place.log" || [ ! -f "$work/wired_place.odb" ]; then
        echo "FAIL  check_floorplan_spare_flop: the wired spare flop could not be planted, see $work/wire_place.log"
        failed=$((failed + 1))
    else
        expect_failure check_floorplan_spare_flop "^FAIL  scan flops .*plain flops, such as spare_g" \
            env PLACE_DB=$work/wired_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
    fi
else
    echo "FAIL  check_floorplan: no placed database at $good"
    failed=$((failed + 1))
fi

# constraint check at placement on a database whose spare flop is clocked by frame_hold, off its tie net and off
# every clock
if [ -f "$good" ]; then
    mkdir -p "$work/unclocked_place"
    GOOD_DB=$good BAD_DB=$work/unclocked_place/3_place.odb openroad -no_init -exit tests/faults/unclock_spare_flop.tcl \
        > "$work/unclock_place.log" 2>&1
    if ! grep -q "^clocking" "$work/unclock_place.log" || [ ! -f "$work/unclocked_place/3_place.odb" ]; then
        echo "FAIL  check_constrained_spare_flop: the fault could not be planted, see $work/unclock_place.log"
        failed=$((failed + 1))
    else
        expect_failure check_constrained_spare_flop "^func: spare flops off their tie nets, checked as registers: spare_g00_flop_0$" \
            env BUILD_DIR=$work/unclocked_place STAGE=3_place MODE=func CORNER=slow THREADS=2 openroad -no_init -exit flow/lib/timing.tcl
    fi
else
    echo "FAIL  check_constrained_spare_flop: no placed database at $good"
    failed=$((failed + 1))
fi

# controller bench on a controller whose pulse window never closes
mkdir -p "$work/rtl"
cp rtl/clock_gate.sv rtl/clock_mux.sv rtl/synchronizer.sv rtl/reset_synchronizer.sv "$work/rtl/"
# deliberate test bug: the window's second cycle never comes
sed "s/window_second <= window_open;/window_second <= 1'b0;/" rtl/clock_controller.sv > "$work/rtl/clock_controller.sv"
if cmp -s rtl/clock_controller.sv "$work/rtl/clock_controller.sv"; then
    echo "FAIL  check_controllers: the fault could not be planted"
    failed=$((failed + 1))
else
    expect_failure check_controllers "CONTROLLERS FAIL" \
        env CONTROLLER_RTL=$work/rtl CONTROLLER_BUILD=$work/controllers scripts/check_controllers.sh
    # each clk_core grade on its own
    for period in 8.3167 6.2375; do
        expect_failure check_controllers_$period "^core period $period ns: FAIL" \
            env CONTROLLER_PERIODS=$period CONTROLLER_RTL=$work/rtl CONTROLLER_BUILD=$work/controllers_$period \
            scripts/check_controllers.sh
    done
fi

# controller bench on a controller whose pulse gate stays open in shift
mkdir -p "$work/rtl_open"
cp rtl/clock_gate.sv rtl/clock_mux.sv rtl/synchronizer.sv rtl/reset_synchronizer.sv "$work/rtl_open/"
# deliberate test bug: a functional clock high at the switch reaches the output as a runt pulse
sed 's/assign functional_mode = ~test_mode;/assign functional_mode = ~test_mode | scan_enable;/' rtl/clock_controller.sv \
    > "$work/rtl_open/clock_controller.sv"
if cmp -s rtl/clock_controller.sv "$work/rtl_open/clock_controller.sv"; then
    echo "FAIL  check_controllers_switch: the fault could not be planted"
    failed=$((failed + 1))
else
    expect_failure check_controllers_switch "^A  *shift to capture, high .*FAIL" \
        env CONTROLLER_RTL=$work/rtl_open CONTROLLER_BUILD=$work/controllers_open scripts/check_controllers.sh
    # each clk_core grade on its own
    for period in 8.3167 6.2375; do
        expect_failure check_controllers_switch_$period "^A  *shift to capture, high .*FAIL" \
            env CONTROLLER_PERIODS=$period CONTROLLER_RTL=$work/rtl_open CONTROLLER_BUILD=$work/controllers_open_$period \
            scripts/check_controllers.sh
    done
fi

# controller bench on a controller B that pulses as early as controller A
mkdir -p "$work/rtl_early"
cp rtl/clock_gate.sv rtl/clock_mux.sv rtl/synchronizer.sv rtl/reset_synchronizer.sv "$work/rtl_early/"
# deliberate test bug: the delay stages are bypassed, so B's window overlaps A's
sed 's/assign scan_enable_late = stages\[CAPTURE_DELAY-1\];/assign scan_enable_late = scan_enable_synced;/' \
    rtl/clock_controller.sv > "$work/rtl_early/clock_controller.sv"
if cmp -s rtl/clock_controller.sv "$work/rtl_early/clock_controller.sv"; then
    echo "FAIL  check_controllers_order: the fault could not be planted"
    failed=$((failed + 1))
else
    for period in 8.3167 6.2375; do
        expect_failure check_controllers_order_$period "^B  *after A, ns .*FAIL" \
            env CONTROLLER_PERIODS=$period CONTROLLER_RTL=$work/rtl_early CONTROLLER_BUILD=$work/controllers_early_$period \
            scripts/check_controllers.sh
    done
fi

# four-state check on a framer whose slot counter is never reset
mkdir -p "$work/rtl_x"
cp rtl/*.sv "$work/rtl_x/"
# deliberate test bug: the slot counter keeps its power-up value
sed -i "s/      slot <= 6'd0;/      slot <= slot;/" "$work/rtl_x/framer.sv"
if cmp -s rtl/framer.sv "$work/rtl_x/framer.sv"; then
    echo "FAIL  check_reset_x: the fault could not be planted"
    failed=$((failed + 1))
else
    expect_failure check_reset_x "RESET_X FAIL" \
        env RESET_X_RTL=$work/rtl_x RESET_X_BUILD=$work/reset_x scripts/check_reset_x.sh
fi

# TopMetal2 wide-line check on a GDS with two 6 um lines 3 um apart over 100 um
klayout -b -r tests/faults/wide_topmetal2.py -rd output=$work/wide_topmetal2.gds > "$work/wide_topmetal2_gds.log" 2>&1
if [ ! -f "$work/wide_topmetal2.gds" ]; then
    echo "FAIL  check_topmetal2: the fault could not be planted, see $work/wide_topmetal2_gds.log"
    failed=$((failed + 1))
else
    expect_failure check_topmetal2 "^TM2.bR: 1 markers" \
        env TM2_GDS=$work/wide_topmetal2.gds TM2_DIR=$work/topmetal2 scripts/check_topmetal2.sh
fi

# case check against a case file with one record changed
cp -r tests/cases "$work/cases"
sed -i '3s/^1/7/' "$work/cases/idle.hex"
if cmp -s tests/cases/idle.hex "$work/cases/idle.hex"; then
    echo "FAIL  gen_cases: the fault could not be planted"
    failed=$((failed + 1))
else
    expect_failure gen_cases "differs from the model" env CASES_DIR=$work/cases scripts/gen_cases.sh
fi

# The top-level bench on RTL with one uplink fault planted, and on a training case whose uplink hold windows are
# lost. Each fault is a deliberate test bug.
bench() {
    local name=$1 pattern=$2 rtl=$3 cases=$4
    shift 4
    expect_failure "$name" "$pattern" env BENCH_RTL="$rtl" BENCH_TB=tb/kasos_efc_tb.sv BENCH_CASES="$cases" \
        BENCH_BUILD="$work/$name" scripts/run_bench.sh "$@"
}
# each pair of arguments after the file is one substitution, and every one of them must change the copy
rtl_fault() {
    local name=$1 file=$2
    shift 2
    mkdir -p "$work/rtl_$name"
    cp rtl/*.sv "$work/rtl_$name/"
    while [ $# -ge 2 ]; do
        cp "$work/rtl_$name/$file" "$work/rtl_$name/$file.before"
        sed -i "s/$1/$2/" "$work/rtl_$name/$file"
        if cmp -s "$work/rtl_$name/$file.before" "$work/rtl_$name/$file"; then
            rm -f "$work/rtl_$name/$file.before"
            echo "FAIL  $name: the fault could not be planted"
            failed=$((failed + 1))
            return 1
        fi
        rm -f "$work/rtl_$name/$file.before"
        shift 2
    done
}

# held slots sent all low, as before the training pattern
if rtl_fault no_pattern uplink_serializer.sv "up_data\[j\] <= frame_bit | (held \& bit_index\[0\]);" \
    "up_data[j] <= frame_bit;"; then
    bench bench_training "held slot bit [0-9]*: up_data is 00, expected ff" "$work/rtl_no_pattern" tests/cases \
        +test=training
    bench bench_training_lock "in a held slot, but the uplink is not locked" "$work/rtl_no_pattern" tests/cases \
        +test=trainingfirst
fi

mkdir -p "$work/cases_lost_windows"
cp tests/cases/*.hex "$work/cases_lost_windows/"
sed -i 's/^\(12[0-9a-f]\{8\}\)[08]1/\17f/' "$work/cases_lost_windows/training.hex"
if cmp -s tests/cases/training.hex "$work/cases_lost_windows/training.hex"; then
    echo "FAIL  bench_training_outside: the lost windows could not be planted"
    failed=$((failed + 1))
else
    bench bench_training_outside "training pattern outside an uplink hold" rtl "$work/cases_lost_windows" +test=training
fi

# a reader that takes no notice of the lost packets ahead of a header, as before the lost field was used
if rtl_fault lost_ignored fragment_reader.sv "state_next = STATE_LOST;" "state_next = STATE_CHECK;"; then
    bench bench_lost_ignored "event 0x18: lane 0 gave 0 of 1 clusters" "$work/rtl_lost_ignored" tests/cases \
        +test=overflowlost
fi
# a lost packet that closes the current event puts its bunch crossing into the late list (every other marker with
# the missing flag enters the list already)
if rtl_fault lost_listed fragment_reader.sv "marker_missing = 1'b1;" "marker_missing = 1'b1; marker_insert = 1'b1;"; then
    bench bench_lost_listed "event 0x22: lane 0 gave 0 of 1 clusters" "$work/rtl_lost_listed" tests/cases +test=lostclose
fi
# a lost packet taken from the count of events closed by the timeout or a lane reset leaves its event's entry in the
# late list
if rtl_fault lost_counted fragment_reader.sv "late_oldest : lost_timed ? counted_oldest : '0;" "late_oldest : '0;"; then
    bench bench_lost_counted "event 0x22: lane 0 gave 0 of 1 clusters" "$work/rtl_lost_counted" tests/cases \
        +test=lostcount
fi
if rtl_fault first_slot uplink_serializer.sv "held <= 1'b0;" "held <= 1'b1;"; then
    bench bench_first_slot "high after the chip reset before the first slot" "$work/rtl_first_slot" tests/cases \
        +test=training
fi
if rtl_fault reset_low uplink_serializer.sv "up_data\[j\] <= 1'b0;" "up_data[j] <= 1'b1;"; then
    bench bench_reset_low "1 ns after rst_n fell" "$work/rtl_reset_low" tests/cases +test=trainingreset
fi
if rtl_fault stopped_clock kasos_efc.sv "up_divider <= ~up_divider;" "up_divider <= frame_hold ? up_divider : ~up_divider;"; then
    bench bench_stopped_clock "up_clk_out stopped" "$work/rtl_stopped_clock" tests/cases +test=training
fi

# uplink proof on a serializer clock gate with its enable inverted, and on one held open
if rtl_fault serial_gate_inverted kasos_efc.sv "\.enable(~up_divider)," ".enable(up_divider),"; then
    expect_failure uplink_proof_inverted "^FAIL  uplink_proof.data_on_divider_rise .* fails at step" \
        env UPLINK_RTL=$work/rtl_serial_gate_inverted UPLINK_BUILD=$work/uplink_proof_inverted scripts/uplink_proof.sh
fi
if rtl_fault serial_gate_open kasos_efc.sv "\.enable(~up_divider)," ".enable(1'b1),"; then
    expect_failure uplink_proof_open "^FAIL  uplink_proof.data_on_divider_rise .* fails at step" \
        env UPLINK_RTL=$work/rtl_serial_gate_open UPLINK_BUILD=$work/uplink_proof_open scripts/uplink_proof.sh
fi

# random-start check on an SPI port whose miso register keeps its power-up value, a deliberate test bug; seed 3
# starts it at 1
if rtl_fault miso_no_reset spi_port.sv "      miso <= 1'b0;" "      miso <= miso;"; then
    expect_failure check_random_start "spi_miso is 1 while spi_cs_n is high" \
        env RANDOM_START_RTL=$work/rtl_miso_no_reset RANDOM_START_BUILD=$work/random_start RANDOM_START_SEEDS=3 \
        scripts/check_random_start.sh "+test=registers,training,trainingfirst,trainingreset"
fi

# The latency trial and the wake-up sweep at both speed grades, the grade's runs pooled over passes as in
# design_160.json. Each fault is a deliberate test bug.
late_passes="+test=latency,latency,latency,latency +rx_phase_ns=2.44,5.56,8.68,11.8"
wake_passes="+test=wakecycle,wakecycle,wakecycle,wakecycle +bc_phase_ns=1.06,7.3,13.54,19.78"

# three more data clock cycles on the write pointer before its synchronizer, so 13 core cycles of queue latency
if rtl_fault late_pointer lane_queue.sv \
    "assign free_words = 9'd256 - (write_binary - read_seen);" \
    "& logic [26:0] write_gray_late; always_ff @(posedge data_clock) write_gray_late <= {write_gray_late, write_gray};" \
    ".data_in(write_gray)," ".data_in(write_gray_late[26:18]),"; then
    bench bench_latency "queue latency 13 core cycles, over 12" "$work/rtl_late_pointer" tests/cases \
        "+test=latency +period_ns=8.3167"
    bench bench_latency_160 "queue latency 13 core cycles, over 12" "$work/rtl_late_pointer" tests/cases_160 \
        "$late_passes +period_ns=6.2375"
fi

# a trigger that wakes the data clock raises data_active one cycle late
if rtl_fault late_wake event_builder.sv "data_active <= data_request | (data_linger != 3'd0);" \
    "data_active <= (data_request \& data_active) | (data_linger != 3'd0);"; then
    bench bench_wake_cost "wake-up cost in core cycles is 2 (least lead 28 stopped, 26 running), expected 1" \
        "$work/rtl_late_wake" tests/cases "+test=wakecycle +period_ns=8.3167"
    bench bench_wake_cost_160 "wake-up cost in core cycles is 2 (least lead 29 stopped, 27 running), expected 1" \
        "$work/rtl_late_wake" tests/cases_160 "$wake_passes +period_ns=6.2375"
fi

# the grade's latency trial and wake-up sweep in one pass each, which cannot resolve them
bench bench_latency_one_pass "latency: lane 0 phase 0 is not resolved, a miss 8 and a make 10 core cycles ahead" rtl \
    tests/cases_160 "+test=latency +period_ns=6.2375"
bench bench_wake_one_pass "wake-up sweep with the clock stopped has 16 trials, not 64" rtl tests/cases_160 \
    "+test=wakecycle +period_ns=6.2375"

# the own checks of the targets take the newest database of the build folder
build=${BUILD_DIR:-build/kasos_efc}
newest=""
for stage in 6_final 5_sck 5_eco_final 5_read 5_eco_electrical 5_eco 5_route 5_1_grt 4_cts 3_place; do
    if [ -f "$build/$stage.odb" ]; then
        newest=$stage
        break
    fi
done

# utilization check on a floorplan without its SRAMs
mkdir -p "$work/no_srams"
GOOD_DB=$build/2_floorplan.odb BAD_DB=$work/no_srams/2_floorplan.odb openroad -no_init -exit tests/faults/drop_srams.tcl \
    > "$work/drop_srams.log" 2>&1
if [ -z "$newest" ] || ! grep -q "^removing" "$work/drop_srams.log" || [ ! -f "$work/no_srams/2_floorplan.odb" ]; then
    echo "FAIL  check_utilization: the fault could not be planted, see $work/drop_srams.log"
    failed=$((failed + 1))
else
    ln -sf "$(cd "$build" && pwd)/$newest.odb" "$work/no_srams/$newest.odb"
    expect_failure check_utilization "^start .*FAIL" \
        env BUILD_DIR=$work/no_srams openroad -no_init -exit scripts/check_utilization.tcl
fi

# reset tree of the place stage on a floorplan whose core reset feeds the frame registers through a soft reset gate
if [ -f "$build/2_floorplan.odb" ]; then
    expect_failure reset_tree "drives soft_reset_gate/A .*logic is joined to the reset" \
        env GOOD_DB=$build/2_floorplan.odb openroad -no_init -exit tests/faults/gate_core_reset.tcl
else
    echo "FAIL  reset_tree: no floorplan at $build/2_floorplan.odb"
    failed=$((failed + 1))
fi

# clock check on a database whose lane 0 capture register is clocked three delay cells late
# The timer finds no global route in a 5_1_grt copy written by the fault session (EST-0005), so that copy is
# checked as 4_cts, with parasitics estimated from placement.
mkdir -p "$work/late_clock"
late_stage=$newest
if [ "$newest" = 5_1_grt ]; then
    late_stage=4_cts
fi
if [ -n "$newest" ]; then
    GOOD_DB=$build/$newest.odb BAD_DB=$work/late_clock/$late_stage.odb openroad -no_init -exit tests/faults/delay_lane_clock.tcl \
        > "$work/delay_lane_clock.log" 2>&1
fi
if [ -z "$newest" ] || ! grep -q "^delaying" "$work/delay_lane_clock.log" || [ ! -f "$work/late_clock/$late_stage.odb" ]; then
    echo "FAIL  check_clocks: the fault could not be planted in ${newest:-no database}, see $work/delay_lane_clock.log"
    failed=$((failed + 1))
else
    expect_failure check_clocks "^lane capture .*FAIL" \
        env BUILD_DIR=$work/late_clock STAGE=$late_stage openroad -no_init -exit scripts/check_clocks.tcl
fi

# clock check on a database whose spare flop is clocked by frame_hold, off its tie net and off every clock
mkdir -p "$work/unclocked_spare"
if [ -n "$newest" ]; then
    GOOD_DB=$build/$newest.odb BAD_DB=$work/unclocked_spare/$late_stage.odb openroad -no_init -exit \
        tests/faults/unclock_spare_flop.tcl > "$work/unclock_spare_flop.log" 2>&1
fi
if [ -z "$newest" ] || ! grep -q "^clocking" "$work/unclock_spare_flop.log" || [ ! -f "$work/unclocked_spare/$late_stage.odb" ]; then
    echo "FAIL  check_clocks_spare_flop: the fault could not be planted in ${newest:-no database}, see $work/unclock_spare_flop.log"
    failed=$((failed + 1))
else
    expect_failure check_clocks_spare_flop "sinks without exactly one clock: spare_g00_flop_0/CLK" \
        env BUILD_DIR=$work/unclocked_spare STAGE=$late_stage openroad -no_init -exit scripts/check_clocks.tcl
fi

# clock check on a database whose spare flop is clocked by up_clk, which is no domain
mkdir -p "$work/up_clk_sink"
if [ -n "$newest" ]; then
    GOOD_DB=$build/$newest.odb BAD_DB=$work/up_clk_sink/$late_stage.odb openroad -no_init -exit \
        tests/faults/clock_on_up_clk.tcl > "$work/clock_on_up_clk.log" 2>&1
fi
if [ -z "$newest" ] || ! grep -q "^clocking" "$work/clock_on_up_clk.log" || [ ! -f "$work/up_clk_sink/$late_stage.odb" ]; then
    echo "FAIL  check_clocks_up_clk: the fault could not be planted in ${newest:-no database}, see $work/clock_on_up_clk.log"
    failed=$((failed + 1))
else
    expect_failure check_clocks_up_clk "^up_clk .*FAIL sinks on a clock that is not a domain" \
        env BUILD_DIR=$work/up_clk_sink STAGE=$late_stage openroad -no_init -exit scripts/check_clocks.tcl
fi

# spare check on a database without the spare group whose loss leaves a cell farthest from the other groups
mkdir -p "$work/lost_spares"
if [ -n "$newest" ]; then
    GOOD_DB=$build/$newest.odb BAD_DB=$work/lost_spares/$newest.odb openroad -no_init -exit tests/faults/drop_spare_group.tcl \
        > "$work/drop_spare_group.log" 2>&1
fi
if [ -z "$newest" ] || ! grep -q "^removing" "$work/drop_spare_group.log" || [ ! -f "$work/lost_spares/$newest.odb" ]; then
    echo "FAIL  check_spares: the fault could not be planted in ${newest:-no database}, see $work/drop_spare_group.log"
    failed=$((failed + 1))
else
    expect_failure check_spares "^FAIL  reach" \
        env BUILD_DIR=$work/lost_spares STAGE=$newest openroad -no_init -exit scripts/check_spares.tcl
fi

# Spare check after a metal-only change: a flop, a mux2 and a buf_4 of one group wired in and listed. The check
# must pass with that list, and fail with a tied spare added to it or with the wired buf_4 left out of it.
wired=$work/wired_spares
mkdir -p "$wired"
if [ -n "$newest" ]; then
    GOOD_DB=$build/$newest.odb BAD_DB=$wired/$newest.odb USED_LIST=$wired/used.txt openroad -no_init -exit \
        tests/faults/wire_spares.tcl > "$work/wire_spares.log" 2>&1
fi
group=$(sed -n 's/^spare_g\([0-9][0-9]\)_flop_0 .*/\1/p' "$wired/used.txt" 2> /dev/null)
if [ -z "$newest" ] || ! grep -q "^wiring" "$work/wire_spares.log" || [ ! -f "$wired/$newest.odb" ] || [ -z "$group" ]; then
    echo "FAIL  check_spares_eco: the change could not be planted in ${newest:-no database}, see $work/wire_spares.log"
    failed=$((failed + 1))
elif ! BUILD_DIR=$wired STAGE=$newest USED_SPARES=$wired/used.txt openroad -no_init -exit scripts/check_spares.tcl \
        > "$work/check_spares_eco_good.log" 2>&1; then
    echo "FAIL  check_spares_eco: fails on the planted change with its own list, see $work/check_spares_eco_good.log"
    failed=$((failed + 1))
else
    { cat "$wired/used.txt"; echo "spare_g${group}_inv_0 listed, left on its tie"; } > "$wired/listed_tied.txt"
    grep -v "^spare_g${group}_buf_0 " "$wired/used.txt" > "$wired/unlisted.txt"
    expect_failure check_spares_listed_tied "^FAIL  used .*spare_g${group}_inv_0/A still on spare_g${group}_low_" \
        env BUILD_DIR=$wired STAGE=$newest USED_SPARES=$wired/listed_tied.txt openroad -no_init -exit scripts/check_spares.tcl
    expect_failure check_spares_unlisted "^FAIL  outputs .*spare_g${group}_buf_0/X" \
        env BUILD_DIR=$wired STAGE=$newest USED_SPARES=$wired/unlisted.txt openroad -no_init -exit scripts/check_spares.tcl
fi

# routing layer check on a routed database with one TopMetal1 segment added
mkdir -p "$work/raised"
routed=""
for stage in 6_final 5_eco 5_route; do
    if [ -f "$build/$stage.odb" ]; then
        routed=$stage
        break
    fi
done
if [ -n "$routed" ]; then
    GOOD_DB=$build/$routed.odb BAD_DB=$work/raised/$routed.odb openroad -no_init -exit tests/faults/raise_wire.tcl \
        > "$work/raise_wire.log" 2>&1
    if ! grep -q "^raising" "$work/raise_wire.log" || [ ! -f "$work/raised/$routed.odb" ]; then
        echo "FAIL  check_routing_layers: the fault could not be planted in $routed, see $work/raise_wire.log"
        failed=$((failed + 1))
    else
        expect_failure check_routing_layers "shapes above Metal5" \
            env BUILD_DIR=$work/raised openroad -no_init -exit scripts/check_routing_layers.tcl
    fi
elif [ "${SELFTEST_SIMULATIONS:-1}" = 1 ]; then
    echo "FAIL  check_routing_layers: no routed database in $build"
    failed=$((failed + 1))
else
    echo "NOTE  check_routing_layers: no routed database in $build, so its self-test is left to make own-checks"
fi

# View check on the 160.32 MHz views with an empty func model at the fast corner, with an abstract that has lost the
# rst_n pin, and with the func constraints of the 120.24 MHz set in place of the grade's own
views=$build/views_160
other_views=$build/views_120
if [ -s "$views/kasos_efc.lef" ] && [ -s "$other_views/kasos_efc_func.sdc" ]; then
    for fault in empty_model lost_pin mixed_grades; do
        mkdir -p "$work/$fault"
        for file in "$views"/*; do
            ln -sf "$(cd "$views" && pwd)/$(basename "$file")" "$work/$fault/"
        done
    done
    rm "$work/empty_model/kasos_efc_func_fast.lib"
    : > "$work/empty_model/kasos_efc_func_fast.lib"
    expect_failure check_views "kasos_efc_func_fast.lib: empty" ${PYTHON_EXE:-python3} scripts/check_views.py --grade 160 \
        "$work"/empty_model/*
    rm "$work/lost_pin/kasos_efc.lef"
    sed -e 's/^  PIN rst_n$/  PIN reset_n/' -e 's/^  END rst_n$/  END reset_n/' "$views/kasos_efc.lef" > "$work/lost_pin/kasos_efc.lef"
    if cmp -s "$views/kasos_efc.lef" "$work/lost_pin/kasos_efc.lef"; then
        echo "FAIL  check_views: the lost pin could not be planted"
        failed=$((failed + 1))
    else
        expect_failure check_views_pins "ports without a pin \['rst_n'\]" ${PYTHON_EXE:-python3} scripts/check_views.py \
            --grade 160 "$work"/lost_pin/*
    fi
    ln -sf "$(cd "$other_views" && pwd)/kasos_efc_func.sdc" "$work/mixed_grades/"
    expect_failure check_views_grade "kasos_efc_func.sdc: written for speed grade 120 (clk_core 8.3167 ns), not 160" \
        ${PYTHON_EXE:-python3} scripts/check_views.py --grade 160 "$work"/mixed_grades/*
elif [ "${SELFTEST_SIMULATIONS:-1}" = 1 ]; then
    echo "FAIL  check_views: no views of both grades in $views and $other_views"
    failed=$((failed + 1))
else
    echo "NOTE  check_views: no views of both grades in $views and $other_views, so its self-test is left to make signoff"
fi

# Model check on a func model at the slow corner of the 160.32 MHz views whose arc to up_data[3] is taken out, and
# on the block's slacks timed at 120.24 MHz against that grade's models
block_slacks=$build/reports/views_160/7_views_check_func_slow_block.tsv
other_slacks=$build/reports/views_120/7_views_check_func_slow_block.tsv
if [ -s "$views/kasos_efc_func_slow.lib" ] && [ -s "$block_slacks" ] && [ -s "$other_slacks" ]; then
    mkdir -p "$work/lost_arc/views" "$work/lost_arc/reports" "$work/mixed_slacks"
    for file in "$views"/*; do
        ln -sf "$(cd "$views" && pwd)/$(basename "$file")" "$work/lost_arc/views/"
    done
    ln -sf "$(cd "$(dirname "$block_slacks")" && pwd)/$(basename "$block_slacks")" "$work/lost_arc/reports/"
    for model in kasos_efc_func_slow.lib kasos_efc_func_slow_min.lib; do
        rm "$work/lost_arc/views/$model"
        awk '/pin\("up_data\[3\]"\)/ { pin = 1 }
             pin && /^ *timing\(\) *\{/ { skip = 1; depth = 0 }
             skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) { skip = 0; pin = 0 }; next }
             { print }' "$views/$model" > "$work/lost_arc/views/$model"
    done
    if cmp -s "$views/kasos_efc_func_slow.lib" "$work/lost_arc/views/kasos_efc_func_slow.lib"; then
        echo "FAIL  check_models: the lost arc could not be planted"
        failed=$((failed + 1))
    else
        GRADE=160 MODE=func CORNER=slow SIDE=model THREADS=2 VIEWS_DIR=$work/lost_arc/views \
            OUTPUT=$work/lost_arc/reports/7_views_check_func_slow_model.tsv \
            openroad -no_init -exit scripts/check_model.tcl > "$work/lost_arc_top.log" 2>&1
        expect_failure check_models "up_data\[3\] func slow setup: timed in the block, no arc in the model" \
            ${PYTHON_EXE:-python3} scripts/check_models.py --grade 160 --reports "$work/lost_arc/reports" \
            --views "$work/lost_arc/views" --modes func --corners slow
    fi
    ln -sf "$(cd "$(dirname "$other_slacks")" && pwd)/$(basename "$other_slacks")" "$work/mixed_slacks/"
    ln -sf "$(cd "$(dirname "$block_slacks")" && pwd)/7_views_check_func_slow_model.tsv" "$work/mixed_slacks/"
    expect_failure check_models_grade "7_views_check_func_slow_block.tsv: timed at speed grade 120, not 160" \
        ${PYTHON_EXE:-python3} scripts/check_models.py --grade 160 --reports "$work/mixed_slacks" --views "$views" \
        --modes func --corners slow
elif [ "${SELFTEST_SIMULATIONS:-1}" = 1 ]; then
    echo "FAIL  check_models: no func model or block slacks of both grades at the slow corner in $build"
    failed=$((failed + 1))
else
    echo "NOTE  check_models: no func model or block slacks of both grades at the slow corner in $build, so its self-test is left to make signoff"
fi

# clock power table on the last power check's folder of the 160.32 MHz grade, with the rx_ao tree gone from the
# workload branch listing
power_check=${POWER_BUILD:-build/power}
power=$power_check/160
if [ -f "$power/workload_branches.rpt" ]; then
    mkdir -p "$work/lost_branch"
    for file in "$power"/*; do
        ln -sf "$(cd "$power" && pwd)/$(basename "$file")" "$work/lost_branch/"
    done
    rm "$work/lost_branch/workload_branches.rpt"
    grep -v '^u_gate_rx_ao clock ' "$power/workload_branches.rpt" > "$work/lost_branch/workload_branches.rpt"
    if ! ${PYTHON_EXE:-python3} scripts/clock_power_table.py "$power" > "$work/clock_power_good.log" 2>&1; then
        echo "FAIL  clock_power_table: fails on $power itself, see $work/clock_power_good.log"
        failed=$((failed + 1))
    elif cmp -s "$power/workload_branches.rpt" "$work/lost_branch/workload_branches.rpt"; then
        echo "FAIL  clock_power_table: the fault could not be planted, no rx_ao tree in $power/workload_branches.rpt"
        failed=$((failed + 1))
    else
        expect_failure clock_power_table "^cannot make the clock power table: the table holds" \
            ${PYTHON_EXE:-python3} scripts/clock_power_table.py "$work/lost_branch"
    fi
elif [ "${SELFTEST_SIMULATIONS:-1}" = 1 ]; then
    echo "FAIL  clock_power_table: no power check folder at $power"
    failed=$((failed + 1))
else
    echo "NOTE  clock_power_table: no power check folder at $power, so its self-test is left to make signoff"
fi

# Power measurement of the last power check's idle window on its own database, then with a spare flop clocked by
# frame_hold. That flop is off its tie net, so it is listed as a register and lies in no clock branch.
if [ -f "$power/idle.vcd" ] && [ -f "$power_check/netlist.log" ]; then
    power_stage=$(awk '/^stage /{print $2}' "$power_check/netlist.log")
    measure_idle() {
        env BUILD_DIR=$1 GRADE=160 STAGE=$power_stage LABEL=idle VCD=$1/idle.vcd VCD_SCOPE=power_bench/bench/dut THREADS=3 \
            openroad -no_init -exit scripts/measure_power.tcl
    }
    for side in good bad; do
        mkdir -p "$work/spare_power_$side"
        ln -sf "$(cd "$power" && pwd)/idle.vcd" "$work/spare_power_$side/"
        if [ -n "$power_stage" ] && [ -f "$build/$power_stage.spef" ]; then
            ln -sf "$(cd "$build" && pwd)/$power_stage.spef" "$work/spare_power_$side/"
        fi
    done
    if [ -n "$power_stage" ] && [ -f "$build/$power_stage.odb" ]; then
        ln -sf "$(cd "$build" && pwd)/$power_stage.odb" "$work/spare_power_good/"
        GOOD_DB=$build/$power_stage.odb BAD_DB=$work/spare_power_bad/$power_stage.odb openroad -no_init -exit \
            tests/faults/unclock_spare_flop.tcl > "$work/unclock_spare_power.log" 2>&1
    fi
    if [ -z "$power_stage" ] || [ ! -f "$build/$power_stage.odb" ]; then
        echo "FAIL  check_power_spare_flop: no database of stage '$power_stage' named in $power_check/netlist.log"
        failed=$((failed + 1))
    elif ! grep -q "^clocking" "$work/unclock_spare_power.log" || [ ! -f "$work/spare_power_bad/$power_stage.odb" ]; then
        echo "FAIL  check_power_spare_flop: the fault could not be planted in $power_stage, see $work/unclock_spare_power.log"
        failed=$((failed + 1))
    elif ! measure_idle "$work/spare_power_good" > "$work/check_power_spare_flop_good.log" 2>&1 \
            || ! grep -q "^BRANCH idle  *total " "$work/check_power_spare_flop_good.log"; then
        echo "FAIL  check_power_spare_flop: fails on $build/$power_stage.odb itself, see $work/check_power_spare_flop_good.log"
        failed=$((failed + 1))
    else
        expect_failure check_power_spare_flop \
            "^cannot measure power: 1 registers outside every clock branch, such as spare_g00_flop_0$" \
            measure_idle "$work/spare_power_bad"
    fi
elif [ "${SELFTEST_SIMULATIONS:-1}" = 1 ]; then
    echo "FAIL  check_power_spare_flop: no idle window in $power or no netlist log in $power_check"
    failed=$((failed + 1))
else
    echo "NOTE  check_power_spare_flop: no power check folder at $power, so its self-test is left to make signoff"
fi

# ECO correlation against a sign-off table of func at the fast corner with its worst hold line cut short
signoff_run=${SIGNOFF_RUN:-build/signoff/kasos_efc_160_make}
table=$signoff_run/timing/func/fast_1p32V_m40C/sta.tsv
if [ -f "$table" ] && [ -f "$build/5_sck.odb" ]; then
    mkdir -p "$work/cut_signoff/timing/func/fast_1p32V_m40C"
    worst=$(awk -F'\t' '$1 == "slack" && $2 == "min"' "$table" | sort -t$'\t' -k5,5g | head -1)
    awk -F'\t' -v OFS='\t' -v worst="$worst" '$0 == worst { NF = 5 } { print }' "$table" \
        > "$work/cut_signoff/timing/func/fast_1p32V_m40C/sta.tsv"
    if [ -z "$worst" ] || cmp -s "$table" "$work/cut_signoff/timing/func/fast_1p32V_m40C/sta.tsv"; then
        echo "FAIL  eco_correlation: the fault could not be planted in $table"
        failed=$((failed + 1))
    else
        expect_failure eco_correlation "line [0-9]* cannot be read" \
            env MODES=func CORNERS=fast BUILD_DIR=$build REPORT_DIR=$work/cut_signoff scripts/eco_correlation.sh "$work/cut_signoff"
    fi
elif [ "${SELFTEST_SIMULATIONS:-1}" = 1 ]; then
    echo "FAIL  eco_correlation: no sign-off table at $table or no $build/5_sck.odb"
    failed=$((failed + 1))
else
    echo "NOTE  eco_correlation: no sign-off table at $table, so its self-test is left to make signoff"
fi

# stage agreement on doctored sign-off reports and stage summaries, each case with the pairs that must fail
if ${PYTHON_EXE:-python3} scripts/stage_agreement.py --self-test > "$work/stage_agreement.log" 2>&1; then
    echo "PASS  stage_agreement: $(tail -1 "$work/stage_agreement.log")"
    passed=$((passed + 1))
else
    echo "FAIL  stage_agreement: $(tail -1 "$work/stage_agreement.log"), see $work/stage_agreement.log"
    failed=$((failed + 1))
fi

# The scan and power checks simulate the whole netlist, which takes about 40 minutes together, so the
# test command leaves their self-tests to make own-checks (SELFTEST_SIMULATIONS=1).
if [ "${SELFTEST_SIMULATIONS:-1}" = 1 ]; then
    # scan check on a database whose first flop of chain 1 never shifts
    mkdir -p "$work/stuck_chain"
    if [ -n "$newest" ]; then
        GOOD_DB=$build/$newest.odb BAD_DB=$work/stuck_chain/$newest.odb openroad -no_init -exit tests/faults/hold_scan_enable.tcl \
            > "$work/hold_scan_enable.log" 2>&1
    fi
    if [ -z "$newest" ] || ! grep -q "^tying" "$work/hold_scan_enable.log" || [ ! -f "$work/stuck_chain/$newest.odb" ]; then
        echo "FAIL  check_scan: the fault could not be planted in ${newest:-no database}, see $work/hold_scan_enable.log"
        failed=$((failed + 1))
    else
        expect_failure check_scan "^1 .*FAIL" \
            env BUILD_DIR=$work/stuck_chain STAGE=$newest SCAN_BUILD=$work/scan scripts/check_scan.sh
    fi

    # power check on a database whose core_data and rx_lane gates are held open
    mkdir -p "$work/open_gates"
    if [ -n "$newest" ]; then
        GOOD_DB=$build/$newest.odb BAD_DB=$work/open_gates/$newest.odb openroad -no_init -exit tests/faults/open_root_gates.tcl \
            > "$work/open_root_gates.log" 2>&1
    fi
    if [ -z "$newest" ] || [ "$(grep -c "^holding" "$work/open_root_gates.log")" -ne 11 ] || [ ! -f "$work/open_gates/$newest.odb" ]; then
        echo "FAIL  check_power: the fault could not be planted in ${newest:-no database}, see $work/open_root_gates.log"
        failed=$((failed + 1))
    else
        expect_failure check_power "^idle standard-cell power .*FAIL" \
            env BUILD_DIR=$work/open_gates STAGE=$newest POWER_BUILD=$work/power scripts/check_power.sh
    fi

else
    echo "NOTE  check_scan, check_power: self-tests not run here (SELFTEST_SIMULATIONS=0); make own-checks runs them"
fi

echo "selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

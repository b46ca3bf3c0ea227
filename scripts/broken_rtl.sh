#!/usr/bin/env bash
# The testbench on one broken copy of the RTL: copies rtl/, applies the patch by context with no fuzz, builds
# the bench with Verilator as tb/README.rst gives it, runs the test that the patch names and passes only if that
# run ends with the verdict line that the patch expects. A patch that does not apply, a build that fails, a run
# that passes or times out, or another verdict fails. Run from the repository root: scripts/broken_rtl.sh PATCH DIR
# SOURCE names the source root whose rtl/, tb/ and tests/cases are used (default .), such as a patched copy
# of the sources
set -uo pipefail
patch_file=$1
work=$2
name=$(basename "$patch_file" .patch)
fail() { echo "FAIL  $name: $*"; exit 1; }
source_root=$(cd "${SOURCE:-.}" 2>/dev/null && pwd) || fail "no source root ${SOURCE:-.}"

test_name=$(sed -n 's/^test: //p' "$patch_file" | head -1)
expect=$(sed -n 's/^expect: //p' "$patch_file" | head -1)
[ -n "$test_name" ] && [ -n "$expect" ] || fail "the patch names no test or no expected verdict"
[ -f "$source_root/tests/cases/$test_name.txt" ] || fail "no case file $source_root/tests/cases/$test_name.txt"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

rm -rf "$work"
mkdir -p "$work"
cp -r "$source_root/rtl" "$work/rtl"
(cd "$work" && patch -p1 -F0 --no-backup-if-mismatch --quiet) < "$patch_file" || fail "the patch does not apply"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL --top-module eigg_eq_tb \
    -Wno-fatal -Wno-lint -Wno-style -j "${NUM_CORES:-4}" --Mdir "$work/obj" -o bench "$work"/rtl/*.sv "$source_root/tb/eigg_eq_tb.sv" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    > "$work/build.log" 2>&1 || fail "the bench does not build (see $work/build.log)"

# the bench runs at the core period of the design description
period=$(python3 -c 'import json; print([c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk"][0])') \
    || fail "design.json gives no core clock period"

# the bench runs in the source root, where a bench that finds its case as tests/cases/NAME.txt finds it
bench=$(cd "$work/obj" && pwd)/bench
log=$(cd "$work" && pwd)/run.log
(cd "$source_root" && timeout 600 "$bench" +test="$test_name" +period_ns="$period") > "$log" 2>&1
status=$?
verdict=$(grep -m1 -o 'BENCH \(PASS\|FAIL\).*' "$log")
[ "$status" -ne 124 ] || fail "$test_name timed out after 600 s"
[ "$status" -ne 0 ] || fail "$test_name passes on the broken copy (${verdict:-no verdict line})"
[[ "$verdict" == "$expect"* ]] || fail "$test_name ended with '${verdict:-no verdict line}' (exit $status), not '$expect'"
echo "PASS  $name: $test_name fails with: $verdict"

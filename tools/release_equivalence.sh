#!/usr/bin/env bash
# tools/release_equivalence.sh TOP GOLDEN_RTL CANDIDATE_RTL FOLDER [NETLIST STAGES]
# exit 0 proved equal from reset, 1 a difference, 2 anything else
# RELEASE_DEADLINE, where given, is the epoch second by which the checker has to stop
set -o pipefail
top=$1
golden_rtl=$(realpath "$2")
candidate_rtl=$(realpath "$3")
out=$4
netlist=${5:+$(realpath "$5")}
stages=${6:+$(realpath "$6")}
threads=${NUM_CORES:-4}
wall=${RELEASE_WALL_S:-900}
clock_gates=${RELEASE_CLOCK_GATES:-as_cells}
unset_registers=fixed
for name in $RELEASE_CHOSEN_AFTER_RESET; do [ "$name" = "$top" ] && unset_registers=chosen_after_reset; done
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
here=$(pwd)
# a unit that is a wrapper of the project's around a changed module takes the wrapper's file on both sides, with
# SCAN_EN defined on the candidate's, whose modules have that input
wrapper_dir=${RELEASE_WRAPPER_DIR:-scripts/open_equivalence}
golden_extra=() candidate_extra=() candidate_defines=()
if [ -f "$here/$wrapper_dir/$top.sv" ]; then
  golden_extra=("$here/$wrapper_dir/$top.sv")
  candidate_extra=("$here/$wrapper_dir/$top.sv")
  candidate_defines=(-D SCAN_EN)
fi
start=$(date +%s)

# one line of the results table: unit, verdict, seconds, detail
verdict() {
  printf '%-16s %-10s %6s  %s\n' "$top" "$1" "$(( $(date +%s) - start ))" "$tied$2" | tee "$out/verdict.txt"
}
tied=""

rm -rf "$out"
mkdir -p "$out/proof/in"
out=$(realpath "$out")

# libraries, as copies beside the job
cp -L "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$out/proof/in/cells.lib"
cp -L "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" "$out/proof/in/sram_256x64.lib"
cp -L "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib" "$out/proof/in/sram_256x48.lib"
libraries=(--lib proof/in/cells.lib --lib proof/in/sram_256x64.lib --lib proof/in/sram_256x48.lib)

# reference of the golden RTL
cd "$out"
if ! gatesyn ref --top "$top" "${libraries[@]}" --ignore-assertions \
    -o proof/in/golden.v --findings proof/in/golden.found "$golden_rtl"/*.sv "${golden_extra[@]}" > reference.log 2>&1; then
  tail -5 reference.log
  verdict failed "no reference of the golden RTL"
  exit 2
fi

# ports of a unit on both sides
# a candidate input that the golden lacks is tied in a wrapper with the golden's ports to its value in function
ports() { sed -n 's/^ *\(input\|output\|inout\) *\(\[[^]]*\]\)\? *\([A-Za-z_0-9]*\);.*/\1 \2 \3/p' "$1" | sed 's/  */ /g'; }
candidate_top=$top
candidate_sources=("$candidate_rtl"/*.sv "${candidate_extra[@]}")
if [ -z "$netlist" ]; then
  if ! gatesyn ref --top "$top" "${libraries[@]}" --ignore-assertions "${candidate_defines[@]}" \
      -o proof/in/candidate_ports.v "${candidate_sources[@]}" > candidate_ports.log 2>&1; then
    tail -5 candidate_ports.log
    verdict failed "no reference of the candidate RTL"
    exit 2
  fi
  ports proof/in/golden.v | sort > golden_ports.txt
  ports proof/in/candidate_ports.v | sort > candidate_ports.txt
  name_of() { awk '{print $NF}' "$1" | sort; }
  missing=$(comm -23 <(name_of golden_ports.txt) <(name_of candidate_ports.txt) | xargs)
  if [ -n "$missing" ]; then
    verdict DIFFERENT "the interfaces differ, ports of the golden that the candidate lacks: $missing"
    exit 2
  fi
  new_ports=$(comm -13 <(name_of golden_ports.txt) <(name_of candidate_ports.txt) | xargs)
  for port in $new_ports; do
    case "$(grep " $port\$" candidate_ports.txt)" in
      "input $port") ;;
      *) verdict DIFFERENT "the interfaces differ, a new port of the candidate with no value in function: $(grep " $port\$" candidate_ports.txt)"
         exit 2 ;;
    esac
    case $port in
      scan_en | test_mode) ;;
      *) verdict DIFFERENT "the interfaces differ, a new input of the candidate with no value in function: $port"
         exit 2 ;;
    esac
  done
  for port in $(comm -12 <(name_of golden_ports.txt) <(name_of candidate_ports.txt)); do
    [ "$(grep " $port\$" golden_ports.txt)" = "$(grep " $port\$" candidate_ports.txt)" ] || {
      verdict failed "port $port differs: $(grep " $port\$" golden_ports.txt) in the golden, $(grep " $port\$" candidate_ports.txt) in the candidate"
      exit 2; }
  done
  if [ -n "$new_ports" ]; then
    candidate_top=${top}_tied
    mkdir -p wrapper
    {
      echo "module $candidate_top ("
      sed -e 's/^\([a-z]*\) /  \1 logic /' -e '$!s/$/,/' golden_ports.txt
      echo ");"
      echo "  $top unit ("
      { awk '{print "    ." $NF " (" $NF ")"}' golden_ports.txt
        for port in $new_ports; do echo "    .$port (1'b0)"; done; } | sed '$!s/$/,/'
      echo "  );"
      echo "endmodule"
    } > wrapper/$candidate_top.sv
    candidate_sources+=("$out/wrapper/$candidate_top.sv")
    tied="$(echo $new_ports | sed 's/ /, /g') tied to 0 in wrapper/$candidate_top.sv, "
  fi
fi

# netlist of the candidate
# the block takes the flow's netlist, and a unit is synthesized here with the settings of the synthesis script
if [ -n "$netlist" ]; then
  cp "$netlist" proof/in/candidate.v
  cp -r "$stages" proof/in/stages
elif ! gatesyn --top "$candidate_top" "${libraries[@]}" \
    --dont-use 'sg13g2_sdf*' --dont-use 'sg13g2_dl*' --dont-use sg13g2_lgcp_1 --dont-use sg13g2_slgcp_1 \
    --dont-use sg13g2_sighold --dont-use sg13g2_dfrbp_2 --dont-use sg13g2_antennanp \
    --dont-use 'sg13g2_ebufn_*' --dont-use 'sg13g2_einvn_*' \
    --registers keep --same-polarity --ignore-assertions --threads "$threads" "${candidate_defines[@]}" \
    --stages proof/in/stages -o proof/in/candidate.v "${candidate_sources[@]}" > synthesis.log 2>&1; then
  tail -5 synthesis.log
  verdict failed "the candidate does not synthesize"
  exit 2
fi

# clocks, resets and held inputs from the ports of the unit
has_input() { grep -Eq "^ *input $1;" proof/in/golden.v; }
clocks=() resets=() constants=()
for port in clk ctrl_clk; do has_input $port && clocks+=("$port"); done
for port in rst_n ctrl_rst_n; do has_input $port && resets+=("$port: 0"); done
for port in scan_en test_mode; do has_input $port && constants+=("$port: 0"); done
if [ ${#clocks[@]} = 0 ] || [ ${#resets[@]} = 0 ]; then
  verdict failed "no clock or reset among the inputs"
  exit 2
fi
join() { local IFS=,; echo "$*" | sed 's/,/, /g'; }

if [ -n "$RELEASE_DEADLINE" ]; then
  left=$(( RELEASE_DEADLINE - $(date +%s) ))
  [ $left -lt $wall ] && wall=$left
  if [ $wall -lt 30 ]; then
    verdict failed "not started, the budget of the units was spent"
    exit 2
  fi
fi

sed -e "s/@TOP@/$top/" -e "s/@CANDIDATE_TOP@/$candidate_top/" -e "s/@UNSET_REGISTERS@/$unset_registers/" -e "s/@CLOCKS@/[$(join "${clocks[@]}")]/" -e "s/@RESET@/{$(join "${resets[@]}")}/" \
  -e "s/@CONSTANTS@/{$(join "${constants[@]}")}/" -e "s/@CLOCK_GATES@/$clock_gates/" \
  -e "s/@WALL@/$wall/" -e "s/@THREADS@/$threads/" "$here/tools/release_equivalence.yaml" > proof/job.yaml

cd proof
# the checker may overrun its own budget while it writes a certificate
timeout --kill-after=30 $(( wall + 120 )) eqcheck --config job.yaml > check.log 2>&1
code=$?
claim=$(grep -m1 -o 'Verdict: .*' check.log | sed 's/^Verdict: //')

case $code in
  0)
    verdict proved "clock gates $clock_gates, unset registers $unset_registers, $claim"
    exit 0 ;;
  1)
    point=$(grep -m1 -o 'Found difference for PO: [^ ]*' check.log | sed 's/.*: //')
    verdict DIFFERENT "first at ${point:-an unnamed point}, waves in proof/difference.vcd"
    exit 1 ;;
  2)
    verdict undecided "budget ${wall} s, unset registers $unset_registers, ${claim:-no verdict line in proof/check.log}"
    exit 2 ;;
  124 | 137)
    verdict failed "the checker overran its budget of ${wall} s and was stopped"
    exit 2 ;;
  *)
    verdict failed "the checker stopped with exit $code, see proof/check.log"
    exit 2 ;;
esac

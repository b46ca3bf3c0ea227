#!/usr/bin/env bash
# tools/mutant_proof.sh PATCH FOLDER
# exit 0 proved equal from reset, 1 a difference, 2 anything else
set -o pipefail
patch_file=$(realpath "$1")
out=$2
name=$(basename "$patch_file" .patch)
top=$(sed -n -e '/^--- /q' -e 's/^unit: *//p' "$patch_file")
top=${top:-eigg_eq}
threads=${NUM_CORES:-4}
wall=${PROOF_WALL_S:-1800}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
here=$(pwd)

verdict() {
  echo "$name: $*" | tee "$out/verdict.txt"
}

# the chip with both clocks and resets in functional mode, or one unit of the core domain with free inputs
if [ "$top" = eigg_eq ]; then
  scope="the chip"
  clocks="['clk', 'ctrl_clk']"
  resets="{rst_n: 0, ctrl_rst_n: 0}"
  constants="{scan_en: 0, test_mode: 0}"
else
  scope="unit $top with free inputs"
  clocks="['clk']"
  resets="{rst_n: 0}"
  constants="{scan_en: 0}"
fi

rm -rf "$out"
mkdir -p "$out/original" "$out/mutant" "$out/reset/in" "$out/synthesis/in"
out=$(realpath "$out")
cp rtl/*.sv "$out/original/"
cp rtl/*.sv "$out/mutant/"

# mutant written into its copy of the RTL, by context
if ! (cd "$out/mutant" && patch -p2 --fuzz=0 --forward --no-backup-if-mismatch < "$patch_file") > "$out/patch.log" 2>&1; then
  cat "$out/patch.log"
  verdict "NOT PROVED, the patch does not apply to rtl/"
  exit 2
fi

# libraries, as copies beside each job
for job in reset synthesis; do
  cp -L "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$out/$job/in/cells.lib"
  cp -L "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib" "$out/$job/in/sram_256x64.lib"
  cp -L "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib" "$out/$job/in/sram_256x48.lib"
done

# references of the original and of the mutant
cd "$out/reset"
if ! gatesyn ref --top "$top" --lib in/cells.lib --lib in/sram_256x64.lib --lib in/sram_256x48.lib --ignore-assertions \
    -o in/golden.v --findings in/golden.found "$out"/original/*.sv > reference.log 2>&1; then
  tail -5 reference.log
  verdict "NOT PROVED, no reference of the original RTL"
  exit 2
fi
cd "$out/synthesis"
if ! gatesyn ref --top "$top" --lib in/cells.lib --lib in/sram_256x64.lib --lib in/sram_256x48.lib --ignore-assertions \
    -o in/golden.v --findings in/golden.found "$out"/mutant/*.sv > reference.log 2>&1; then
  tail -5 reference.log
  verdict "NOT PROVED, no reference of the mutant"
  exit 2
fi
if [ "$top" != eigg_eq ]; then
  for port in clk rst_n scan_en; do
    if ! grep -Eq "^ *input $port;" in/golden.v; then
      verdict "NOT PROVED, unit $top has no input $port"
      exit 2
    fi
  done
fi

# netlist of the mutant, with every register kept under its own name and polarity
# the clock gates of the RTL stay as instantiated, and no other gate, scan flop or latch is added
cd "$out"
if ! gatesyn --top "$top" --lib reset/in/cells.lib --lib reset/in/sram_256x64.lib \
    --lib reset/in/sram_256x48.lib --dont-use 'sg13g2_sdf*' --dont-use 'sg13g2_dl*' --dont-use sg13g2_lgcp_1 \
    --dont-use sg13g2_slgcp_1 --registers keep --same-polarity --ignore-assertions --effort 0 --threads "$threads" \
    --stages reset/in/stages -o reset/in/candidate.v mutant/*.sv > synthesis.log 2>&1; then
  tail -5 synthesis.log
  verdict "NOT PROVED, the mutant does not synthesize"
  exit 2
fi
cp reset/in/candidate.v synthesis/in/candidate.v
cp -r reset/in/stages synthesis/in/stages

# the netlist against the mutant's RTL as the placed netlist is checked, then against the original's from reset
declare -A code seconds mode
mode[synthesis]=replace
mode[reset]=reset
for job in synthesis reset; do
  sed -e "s/@TOP@/$top/" -e "s/@MODE@/${mode[$job]}/" -e "s/@CLOCKS@/$clocks/" -e "s/@RESET@/$resets/" -e "s/@CONSTANTS@/$constants/" \
    -e "s/^budget_wall_s:.*/budget_wall_s: $wall/" -e "\$a threads: $threads" "$here/tools/mutant_proof.yaml" > "$out/$job/job.yaml"
  cd "$out/$job"
  start=$(date +%s)
  eqcheck --config job.yaml > check.log 2>&1
  code[$job]=$?
  seconds[$job]=$(( $(date +%s) - start ))
  if [ "${code[synthesis]}" != 0 ]; then
    verdict "NOT PROVED, the mutant's netlist is not shown equal to its RTL (exit ${code[synthesis]}, ${seconds[synthesis]} s)"
    exit 2
  fi
done

times="${seconds[reset]} s from reset, ${seconds[synthesis]} s for the netlist"
case ${code[reset]} in
  0)
    verdict "proved equal from reset, on $scope ($times)"
    exit 0 ;;
  1)
    port=$(grep -m1 -o 'Found difference for PO: [^ ]*' "$out/reset/check.log" | sed 's/.*: //')
    if [[ -z $port || $port == '$box'* ]]; then
      verdict "NOT PROVED, a difference at the pins of a macro (${port:-unnamed}), not at an output, on $scope ($times)"
      exit 2
    fi
    verdict "DIFFERENT from reset, on $scope, first at $port, waves in reset/difference.vcd ($times)"
    exit 1 ;;
  *)
    verdict "NOT PROVED, no answer on $scope (exit ${code[reset]}, $times)"
    exit 2 ;;
esac

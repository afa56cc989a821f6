#!/bin/bash
# Mutant equivalence proofs

set -u
cd "$(dirname "$0")/../.."
out=build/mutant_proofs
mkdir -p $out/src
abc_limit=${ABC_SECONDS:-900}
base_cycles=12
failures=0

# NAME FILE...: the RTL files under rtl/ that the patches change
proofs=(
  "write_arbiter_hold write_arbiter"
  "secded_located secded_decode"
  "port_regs_class port_regs"
  "port_admit_slot port_admit"
  "tail_state_write tail_state"
  "free_cache_enable free_cache ram_2048x39"
)

# Patch a copy of rtl/ outside the build link, since patch writes through
# no symbolic link, and keep each changed file as FILE_mutant.sv.
run_proof() {
  local name=$1 patch=$2 expect=$3 label=$4
  shift 4
  local log=$out/$label
  local tree=$(realpath $out)/tree
  rm -rf $tree
  mkdir -p $tree
  cp -r rtl $tree/
  if ! patch -s -p0 -d $tree < tests/mutants/$patch; then
    echo "FAIL $label: $patch does not apply"
    return 1
  fi
  for unit in "$@"; do
    cp $tree/rtl/$unit.sv $out/src/${unit}_mutant.sv
  done
  rm -f $out/$name.aig
  if [ -f tests/mutants/${name}_step.ys ]; then
    run_induction $name $expect $label
    return
  fi
  if ! yosys -q -l $log.yosys.log tests/mutants/$name.ys > /dev/null 2>&1; then
    echo "FAIL $label: yosys stopped, see $log.yosys.log"
    return 1
  fi
  timeout $abc_limit yosys-abc -c "read_aiger $out/$name.aig; fold; dprove -T $abc_limit" > $log.abc.log 2>&1
  local verdict
  # An undecided proof or a time-out fails. A miter without flops goes to
  # combinational equivalence, which reports the satisfiability of a
  # difference instead.
  if grep -q -E "Networks are equivalent|^UNSATISFIABLE" $log.abc.log; then
    verdict=equivalent
  elif grep -q -i -E "Networks are not equivalent|^SATISFIABLE" $log.abc.log; then
    verdict=different
  else
    echo "FAIL $label: undecided or stopped, see $log.abc.log"
    return 1
  fi
  if [ $verdict != $expect ]; then
    echo "FAIL $label: $verdict, expected $expect, see $log.abc.log"
    return 1
  fi
  echo "PASS $label: $verdict ($(grep -o 'Time = *[0-9.]* sec' $log.abc.log | tail -1 | tr -s ' '))"
}

# Prove by induction where NAME_step.ys exists. ABC first checks the base,
# every net matched by name in both copies agreeing for BASE_CYCLES cycles
# from a start of zeros, and a difference found there settles the run.
# Yosys then proves the step: every matched net that agreed for three
# cycles agrees in the fourth. A step that leaves any net unproven is
# undecided.
run_induction() {
  local name=$1 expect=$2 label=$3
  local log=$out/$label
  local start=$SECONDS
  local verdict
  if ! timeout $abc_limit yosys -q -l $log.yosys.log tests/mutants/$name.ys > /dev/null 2>&1; then
    echo "FAIL $label: yosys stopped on the base, see $log.yosys.log"
    return 1
  fi
  timeout $abc_limit yosys-abc -c "read_aiger $out/$name.aig; fold; bmc3 -F $base_cycles -T $abc_limit" > $log.abc.log 2>&1
  if grep -q "was asserted in frame" $log.abc.log; then
    verdict=different
  elif grep -q -E "No output asserted in $base_cycles frames|Explored all reachable states" $log.abc.log; then
    timeout $abc_limit yosys -q -l $log.step.log tests/mutants/${name}_step.ys > /dev/null 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -q "are proven and 0 are unproven" $log.step.log; then
      verdict=equivalent
    elif grep -q "ERROR: Found [0-9]* unproven" $log.step.log; then
      verdict=undecided
    else
      echo "FAIL $label: yosys stopped on the step (exit $status), see $log.step.log"
      return 1
    fi
  else
    echo "FAIL $label: base check undecided or stopped, see $log.abc.log"
    return 1
  fi
  if [ $verdict != $expect ]; then
    echo "FAIL $label: $verdict, expected $expect, see $log.abc.log and $log.step.log"
    return 1
  fi
  if [ $verdict = equivalent ]; then
    echo "PASS $label: equivalent by induction over a base of $base_cycles cycles ($((SECONDS - start)) s)"
  else
    echo "PASS $label: different within $base_cycles cycles ($((SECONDS - start)) s)"
  fi
}

# Run the proofs named on the command line, or all of them
selected=("$@")
count=0
for proof in "${proofs[@]}"; do
  set -- $proof
  name=$1
  shift
  if [ ${#selected[@]} -ne 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
    continue
  fi
  count=$((count + 1))
  echo "proving $name on $*"

  # The bad patch changes the outputs, so the same proof must fail there.
  run_proof $name $name.patch equivalent $name "$@" || failures=$((failures + 1))
  run_proof $name ${name}_bad.patch different ${name}_bad "$@" || failures=$((failures + 1))
done

if [ $count -eq 0 ]; then
  echo "MUTANT PROOFS FAIL: no proof named ${selected[*]}"
  exit 1
fi
if [ $failures -ne 0 ]; then
  echo "MUTANT PROOFS FAIL: $failures of $((2 * count)) checks"
  exit 1
fi
echo "MUTANT PROOFS PASS: $count proofs, each also failing on its bad mutant"

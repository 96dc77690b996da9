#!/bin/sh
# Mutant equivalence proofs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/FORMAL/mutants
cases=$root/tests/cases/mutants
mkdir -p "$out"
cd "$root"
failed=0

# Apply one mutation to a copy of its module under a new name
mutate() {
  source=$1
  name=$2
  module=$3
  suffix=$4
  echo "formal: applying $name to $source"
  patch -s -o - "$source" "$cases/$name.patch" | sed "s/^module $module\b/module ${module}_mutant/" > "$out/${module}_$suffix.sv"
}

mutate rtl/fpe_sequencer.sv sequencer_age_first fpe_sequencer age_first
mutate rtl/fpe_sequencer.sv sequencer_age_tag fpe_sequencer age_tag
mutate rtl/fpe_backsub.sv backsub_gate_enable fpe_backsub gate_enable

# Run one proof; sby returns zero when the verdict is the expected one
prove() {
  file=$1
  name=$2
  shift 2
  echo "formal: running $name"
  if (cd tests/formal && sby -f -d "$out/$name" "$file" "$@" > "$out/$name.log" 2>&1); then
    verdict="as expected"
  else
    verdict="not as expected"
    failed=1
  fi
  result=$(grep -o 'DONE ([A-Z]*' "$out/$name.log" | tail -n 1 | sed 's/DONE (//')
  echo "formal: $name gave ${result:-ERROR}, $verdict"
  grep -o 'counterexample trace: .*' "$out/$name.log" | tail -n 1 | sed 's/^/formal: /'
}

# The back-substitution proof runs only when named, because abc pdr has not closed
# it in 30 minutes
tasks=${*:-age_first_exact age_first_masked age_tag_exact age_tag_offset}
for task in $tasks; do
  case $task in
    backsub_gate_enable) prove backsub_mutant.sby $task ;;
    *) prove sequencer_mutants.sby $task $task ;;
  esac
done

if [ $failed -eq 0 ]; then
  echo "formal: PASS"
else
  echo "formal: FAIL"
fi
exit $failed

#!/usr/bin/env bash
# ============================================================================
# equiv_job.sh : eqcheck job file for one netlist against the RTL
# ============================================================================

set -euo pipefail

run_dir=""
job=""
top=""
golden=""
candidate=""
hints=""
wall=""
threads=""
clocks=()
constants=()
libs=()

while [ $# -gt 0 ]; do
  case "$1" in
    --run)       run_dir=$(realpath -e "$2") ;;
    --job)       job=$2 ;;
    --top)       top=$2 ;;
    --golden)    golden=$2 ;;
    --candidate) candidate=$2 ;;
    --hints)     hints=$2 ;;
    --wall)      wall=$2 ;;
    --threads)   threads=$2 ;;
    --clock)     clocks+=("$2") ;;
    --constant)  constants+=("$2") ;;
    --lib)       libs+=("$(realpath -e "$2")") ;;
    *)           echo "equiv_job.sh: unknown argument $1" >&2; exit 1 ;;
  esac
  shift 2
done

for name in run_dir job top golden candidate wall threads; do
  if [ -z "${!name}" ]; then
    echo "equiv_job.sh: missing --${name%_dir}" >&2
    exit 1
  fi
done
if [ ${#clocks[@]} -eq 0 ] || [ ${#libs[@]} -eq 0 ]; then
  echo "equiv_job.sh: at least one --clock and one --lib are needed" >&2
  exit 1
fi

# eqcheck refuses symbolic links and inputs in its own folder, so every
# input is named by its real path relative to the run folder, one level
# down or more.
relative() {
  local path
  path=$(realpath -e "$1")
  case "$path" in
    "$run_dir"/*/*) echo "${path#"$run_dir"/}" ;;
    *) echo "equiv_job.sh: $1 is not below a folder of $run_dir" >&2; return 1 ;;
  esac
}

quoted_list() {
  local first=1 item
  printf '['
  for item in "$@"; do
    [ $first -eq 1 ] || printf ', '
    printf "'%s'" "$item"
    first=0
  done
  printf ']'
}

golden_path=$(relative "$golden")
candidate_path=$(relative "$candidate")
boxes_path=$(relative "$golden.boxes")
job_path=$(realpath -m "$job")
stem=${job_path#"$run_dir"/}
if [ "$stem" = "$job_path" ]; then
  echo "equiv_job.sh: $job is not below $run_dir" >&2
  exit 1
fi
stem=${stem%.yaml}

{
  echo "input_paths:"
  echo "  - ['$golden_path', '$boxes_path']"
  echo "  - ['$candidate_path', '$boxes_path']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted_list "${libs[@]}")"
  echo "mode: replace"
  # Two reads past the end of a table are x in the RTL.
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: $(quoted_list "${clocks[@]}")"
  # The clocks are asynchronous, so glitches on clocks and resets and the
  # crossings between domains are left to timing and the simulator.
  echo "control_rule: off"
  if [ ${#constants[@]} -gt 0 ]; then
    pairs=""
    for constant in "${constants[@]}"; do
      pairs="${pairs:+$pairs, }${constant%%=*}: ${constant#*=}"
    done
    echo "constants: {$pairs}"
  fi
  if [ -n "$hints" ]; then
    echo "hints: ['$(relative "$hints")']"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: '$stem.json'"
  echo "log_file: '$stem.log'"
} > "$job"

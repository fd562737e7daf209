# job file and run of eqcheck in the current folder, with in/ref.v, in/ref.v.boxes, in/net.v and in/stages
# in place and the slow corner's Liberty in $slow_libs: equiv_run LABEL TOP CLOCKS GOLDEN_X THREADS WALL_S [LINE ..]
# Each LINE is one more setting of the job, such as 'control_rule: off'.
equiv_run() {
    local label=$1 top=$2 clocks=$3 golden_x=$4 threads=$5 wall=$6
    shift 6
    local lib_list start status=0
    lib_list=$(for lib in $slow_libs; do printf "'%s', " "$lib"; done)
    {
        cat <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
YAML
        [ $# -eq 0 ] || printf '%s\n' "$@"
        cat <<YAML
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML
    } > job.yaml

    start=$(date +%s)
    ${EQUIV:-eqcheck} --config job.yaml > run.log 2>&1 || status=$?
    grep -E 'Verdict' run.log || tail -5 run.log
    echo "eqcheck $label: exit $status after $(( $(date +%s) - start )) s, in $(pwd)"
    return $status
}

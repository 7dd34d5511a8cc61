source $::env(KIT_DIR)/settings.tcl
set job_dir $::env(EQUIVALENCE_DIR)
set top $::env(EQUIVALENCE_TOP)

proc quoted_list {items} {
  return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]"
}

proc write_job {name lines} {
  global job_dir
  set out [open [file join $job_dir $name.yaml] w]
  puts $out [join $lines \n]
  close $out
}

# SETTINGS OF BOTH JOBS
# The rule against pulses is off, since it leaves a golden with two clocks undecided and the scan chains
# give the synchronizers readers that the RTL lacks. Crossings and pulses on clocks and resets are left
# to the sign-off checks.
set constants [join [lmap constant $::env(EQUIVALENCE_CONSTANTS) { string map {= {: }} $constant }] {, }]
set common [list \
  "verilog_design1_top: '$top'" \
  "verilog_design2_top: '$top'" \
  "liberty_files: [quoted_list $liberty(slow)]" \
  "clock: [quoted_list $::env(EQUIVALENCE_CLOCKS)]" \
  "control_rule: off" \
  "constants: {$constants}" \
  "no_guess: true" \
  "threads: $::env(EQUIVALENCE_THREADS)" \
  "budget_wall_s: $::env(EQUIVALENCE_BUDGET)"]

# SYNTHESIS
# The synthesized netlist against the RTL, guided by the stages of the same synthesis run.
write_job synthesis [concat [list \
  "input_paths:" \
  "  - [quoted_list {in/ref.v in/ref.v.boxes}]" \
  "  - [quoted_list {in/synth.v in/ref.v.boxes}]"] \
  $common [list \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "hints: [quoted_list in/stages]" \
  "report_json: synthesis.json" \
  "log_file: synthesis.log"]]

# LAYOUT
# The placed netlist against the synthesized one, register by register, since layout renames and
# resizes gates but keeps every register's name.
write_job layout [concat [list \
  "input_paths:" \
  "  - [quoted_list in/synth.v]" \
  "  - [quoted_list in/place.v]"] \
  $common [list \
  "mode: strict" \
  "registers: paired" \
  "report_json: layout.json" \
  "log_file: layout.log"]]

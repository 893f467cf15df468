# Tools and their options

THREADS = 4

# Synthesis: tools/synth.tcl reads its settings from the environment
SYNTH = gatesyn
SYNTH_RUN = SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth.tcl

# Layout: one script a session, which exits at its end or at its first error
PNR = laypnr
PNR_RUN = $(PNR) -threads $(THREADS) -no_splash -exit

# Pictures, which the layout tool does not draw
VIEWER = openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -threads $(THREADS) -no_splash -exit

# Simulation
SIM = poppy
SIM_RUN = $(SIM) sim

# Equivalence: the reference is the RTL as synthesis reads it, with the ports
# named in $(3) left out
EQUIV = eqcheck
EQUIV_REFERENCE = $(SYNTH) ref
EQUIV_RUN = $(EQUIV) --config
EQUIV_WALL_SECONDS = 1800

# $(call equiv_reference,TOP,OUTPUT,DROPPED_PORTS,LIBERTY,SOURCES)
equiv_reference = $(EQUIV_REFERENCE) --top $(1) $(foreach lib,$(4),--lib $(lib)) \
    $(foreach port,$(3),--remove-port $(port)) --threads $(THREADS) \
    --findings $(2).findings -o $(2) $(5)

# $(call equiv_job,JOB,TOP,LIBERTY,CONSTANTS): the reference, netlist and
# synthesis stages lie in in/ beside the job, which runs in that folder
define equiv_job
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(3),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk']"; \
  echo "constants: {$(4)}"; \
  echo "hints: ['in/stages']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQUIV_WALL_SECONDS)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'equivalence.log'"; } > $(1)
endef

# Four-state run of the top-level bench on the grade's RTL: $(call bench_sim,PLUSARGS)
bench_sim = $(SIM_RUN) -I$(GRADE_RTL) $(GRADE_RTL_SOURCES) $(wildcard tb/models/*.v) tb/crake_oce_tb.sv --top crake_oce_tb $(1) +period_ns=$(GRADE_PERIOD_NS)

# Each tool that the build names is installed
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(VIEWER) $(SIM) $(EQUIV); do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done

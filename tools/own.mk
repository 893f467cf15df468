# Simulator commands of the project's own checks
#
# The check scripts fill in {top} and {files}, the bench's top module and a
# file that lists its sources, and add the bench's plusargs at the end. poppy
# simulates in four states unless it is told otherwise. Each NAME=VALUE of
# OWN_DEFINES is a define of the benches.

OWN_SIM = $(SIM_RUN) $(addprefix -D,$(OWN_DEFINES)) --top {top} -f {files}

# Gate-level runs read the kit's cell models without their timing
OWN_SIM_GATES = $(SIM_RUN) -nospecify $(addprefix -D,$(OWN_DEFINES)) --top {top} -f {files}

# Proof of the SRAM guard
#
# The equivalence check compares a top netlist with the reference that
# scripts/sram_guard_reference.py writes from it, register by register and
# with no input held, so scan_en is free. It runs in the real folder, since it
# refuses a path through a link, with its inputs one folder below. Only exit
# 0 passes: 1 is a difference, and any other status is no answer.
# make sram-guard-proof SRAM_GUARD_NETLIST=FILE SRAM_GUARD_BUILD=FOLDER SRAM_GUARD_LIBERTY="FILES" [SRAM_GUARD_TOP=MODULE]
SRAM_GUARD_TOP = crake_oce
SRAM_GUARD_NETLIST =
SRAM_GUARD_BUILD =
SRAM_GUARD_LIBERTY =
.PHONY: sram-guard-proof
sram-guard-proof:
	@test -n "$(SRAM_GUARD_NETLIST)" && test -n "$(SRAM_GUARD_BUILD)" && test -n "$(SRAM_GUARD_LIBERTY)" \
	    || { echo "sram-guard: netlist, build folder or libraries not given"; echo "SRAM GUARD FAIL"; exit 1; }
	@rm -rf $(SRAM_GUARD_BUILD) && mkdir -p $(SRAM_GUARD_BUILD)
	@$(PYTHON) scripts/sram_guard_reference.py --netlist $(SRAM_GUARD_NETLIST) --top $(SRAM_GUARD_TOP) --output $(SRAM_GUARD_BUILD)/in
	@{ echo "input_paths: ['in/reference.v', 'in/netlist.v']"; \
	   echo "verilog_design1_top: '$(SRAM_GUARD_TOP)'"; \
	   echo "verilog_design2_top: '$(SRAM_GUARD_TOP)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SRAM_GUARD_LIBERTY),'$(abspath $(lib))'))]"; \
	   echo "registers: paired"; \
	   echo "clock: ['clk']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_SECONDS)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'equivalence.log'"; } > $(SRAM_GUARD_BUILD)/job.yaml
	@cd "$$(realpath $(SRAM_GUARD_BUILD))" && $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; \
	    grep -h 'Verdict:' run.log | sed 's/^.*Verdict: /sram-guard: /'; \
	    grep -h 'points that differ' run.log | sed 's/^.*diagnosis: /sram-guard: /'; \
	    if [ $$status -eq 0 ]; then echo "SRAM GUARD PASS"; exit 0; fi; \
	    [ $$status -eq 1 ] || echo "sram-guard: no answer from the equivalence check (exit $$status), see $(SRAM_GUARD_BUILD)/run.log"; \
	    echo "SRAM GUARD FAIL"; exit 1

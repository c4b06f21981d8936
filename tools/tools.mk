# Tool commands. Flow fragments call these and never name a program:
#   $(call synth_run,TOP,OUTDIR,FILES,SDC[,DEFINES])  $(call pnr_run,SCRIPT,LOGFILE)  $(call sta_run,SCRIPT,LOGFILE)
#   $(call sim_run,FILELIST,TOP,SEED,LOGFILE[,FLAGS])  $(call gate_sim_run,FILELIST,TOP,SEED,LOGFILE[,FLAGS])
#   $(call equiv_run,TOP,NETLIST,WORKDIR)  Targets: build/synth/LEVEL/netlist.v, synth-LEVEL, equiv-LEVEL (EQUIV_NETLIST=...).

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
THREADS ?= 4

# Programs
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# ORFS takes the router in place of OpenROAD through this variable
PNR_EXE := $(shell command -v $(PNR))
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)

# Libraries for synthesis and equivalence
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_NLDM := $(PLATFORM_DIR)/lib/NLDM
SYNTH_CORNER ?= SS
SYNTH_VT ?= RVT LVT SLVT
SYNTH_LIB_GROUPS := INVBUF SIMPLE AO OA SEQ
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,$(SYNTH_LIB_GROUPS),\
  $(wildcard $(LIB_NLDM)/asap7sc7p5t_$(group)_$(vt)_$(SYNTH_CORNER)_nldm_2*.lib*)))
SYNTH_MACRO_LIBS ?= $(LIB_NLDM)/fakeram7_64x256.lib

# Each level's sources and constraints; the package goes first
RTL_FILES_hos_bank ?= rtl/hos_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/bank/*.sv))
RTL_FILES_hos_xbar ?= rtl/hos_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/xbar/*.sv))
RTL_FILES_hos_top ?= rtl/hos_pkg.sv $(sort $(wildcard rtl/lib/*.sv rtl/bank/*.sv rtl/xbar/*.sv rtl/top/*.sv))
SYNTH_SDC_hos_bank ?= constraints/hos_bank.func.sdc
SYNTH_SDC_hos_xbar ?= constraints/hos_xbar.func.sdc
SYNTH_SDC_hos_top ?= constraints/hos_top.func.sdc
SYNTH_BLACKBOXES_hos_top ?= hos_bank hos_xbar
SYNTH_EFFORT ?= medium
SYNTH_DONT_USE ?= DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* *x1p*_ASAP7* *xp*_ASAP7*

# Synthesis writes netlist.v, stages/ (hints for equivalence), summary.txt, results.txt, cells.txt, timing.txt
# and synth.log into OUTDIR.
synth_run = mkdir -p $(2) && \
  SYNTH_TOP='$(1)' SYNTH_OUT='$(abspath $(2))' SYNTH_FILES='$(abspath $(3))' SYNTH_SDC='$(abspath $(4))' \
  SYNTH_DEFINES='$(5)' SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES_$(1))' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' SYNTH_THREADS='$(THREADS)' \
  $(SYNTH) $(TOOLS_DIR)/synth.tcl > $(2)/synth.log 2>&1 \
  || { tail -n 30 $(2)/synth.log; exit 1; }

.SECONDEXPANSION:
build/synth/%/netlist.v: $$(RTL_FILES_$$*) $$(SYNTH_SDC_$$*) $(TOOLS_DIR)/synth.tcl
	@echo "synthesis: $* into $(@D)"
	@$(call synth_run,$*,$(@D),$(RTL_FILES_$*),$(SYNTH_SDC_$*))

.PHONY: synth-hos_bank synth-hos_xbar synth-hos_top
synth-hos_bank synth-hos_xbar synth-hos_top: synth-%: build/synth/%/netlist.v

# Place and route, and static timing, in OpenROAD's Tcl
PNR_FLAGS := -exit -no_init -no_splash -threads $(THREADS)
pnr_run = $(PNR) $(PNR_FLAGS) -log $(2) $(1) > /dev/null
sta_run = $(pnr_run)

# Simulation in four states; the gate-level form adds the kit's cell models without delays
SIM_CELL_MODELS ?= $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))
SIM_VERILATE := $(SIM) verilate
sim_run = $(SIM) sim -f $(1) --top $(2) --seed $(3) $(5) > $(4) 2>&1
gate_sim_run = $(SIM) sim -nospecify $(SIM_CELL_MODELS) -f $(1) --top $(2) --seed $(3) $(5) > $(4) 2>&1

# Equivalence of a netlist with the RTL. The checker refuses paths through symbolic links and inputs in its
# working folder, so WORKDIR is resolved and the inputs go to WORKDIR/in. Scan outputs are taken off both
# sides, because the RTL ties them low and the chains are stitched later. scan_en is held at 0.
EQUIV_WALL_S ?= 3600
EQUIV_STAGES = build/synth/$(1)/stages
equiv_strip_scan = perl -0777 -pe 's{^(\s*module\s+\S+\s*\()(.*?)(\)\s*;)}{$$1.join(",",grep{!/^\s*scan_out\s*$$/}split(/,/,$$2)).$$3}sme; s{\boutput(\s+(?:\[[^\]]*\]\s*)?scan_out\s*;)}{wire$$1}g'
equiv_run = mkdir -p $(3)/in && work=$$(realpath $(3)) && rm -rf $$work/in/* && \
  $(SYNTH) ref --top $(1) $(addprefix --lib ,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)) --remove-port scan_out \
    $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_$(1))) -o $$work/in/ref.v --findings $$work/in/ref.findings $(RTL_FILES_$(1)) > $$work/ref.log 2>&1 && \
  $(equiv_strip_scan) $(2) > $$work/in/net.v && \
  { if [ -d $(EQUIV_STAGES) ]; then cp -r $(EQUIV_STAGES) $$work/in/stages; fi; } && \
  { echo "input_paths:"; \
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
    echo "verilog_design1_top: '$(1)'"; \
    echo "verilog_design2_top: '$(1)'"; \
    echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),'$(realpath $(lib))'))]"; \
    echo "mode: replace"; \
    echo "golden_x: free"; \
    echo "coarse_cells: true"; \
    echo "clock: [$(EQUIV_CLOCKS_$(1))]"; \
    echo "constants: {scan_en: 0}"; \
    $(if $(EQUIV_EXTRA_$(1)),echo "$(EQUIV_EXTRA_$(1))";) \
    echo "budget_wall_s: $(EQUIV_WALL_S)"; \
    echo "threads: $(THREADS)"; \
    echo "report_json: report.json"; \
    if [ -d $$work/in/stages ]; then echo "hints: ['in/stages']"; fi; \
  } > $$work/job.yaml && \
  cd $$work && $(EQUIV) --config job.yaml > equiv.log 2>&1; \
  status=$$?; tail -n 5 $$work/equiv.log; exit $$status

empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_CLOCKS_hos_bank ?= 'clk'
EQUIV_CLOCKS_hos_xbar ?= 'clk'
EQUIV_CLOCKS_hos_top ?= 'clk', 'ring_clk', 'scan_clk'
EQUIV_EXTRA_hos_top ?= control_rule: off

# CI passes the partition flow's last netlist as EQUIV_NETLIST
.PHONY: equiv-hos_bank equiv-hos_xbar equiv-hos_top
equiv-hos_bank equiv-hos_xbar equiv-hos_top: equiv-%: build/synth/%/netlist.v
	@echo "equivalence: $(or $(EQUIV_NETLIST),build/synth/$*/netlist.v) against the RTL of $*"
	@$(call equiv_run,$*,$(or $(EQUIV_NETLIST),build/synth/$*/netlist.v),build/equiv/$*)

# Equivalence of a layout netlist with the level's synthesized netlist, register by register. Together with
# equiv-LEVEL (synthesis against the RTL) it proves the layout netlist equal to the RTL. The stitched chains
# give registers readers that the synthesized netlist lacks; with scan_en held at 0 they are not functional,
# so the control rule is off.
equiv_layout_run = mkdir -p $(3)/in && work=$$(realpath $(3)) && rm -rf $$work/in/* && \
  $(equiv_strip_scan) build/synth/$(1)/netlist.v > $$work/in/golden.v && \
  $(equiv_strip_scan) $(2) > $$work/in/candidate.v && \
  { echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
    echo "verilog_design1_top: '$(1)'"; \
    echo "verilog_design2_top: '$(1)'"; \
    echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),'$(realpath $(lib))'))]"; \
    echo "registers: paired"; \
    echo "clock: [$(EQUIV_CLOCKS_$(1))]"; \
    echo "constants: {scan_en: 0}"; \
    echo "control_rule: off"; \
    echo "budget_wall_s: $(EQUIV_WALL_S)"; \
    echo "threads: $(THREADS)"; \
    echo "report_json: report.json"; \
  } > $$work/job.yaml && \
  cd $$work && $(EQUIV) --config job.yaml > equiv.log 2>&1; \
  status=$$?; tail -n 3 $$work/equiv.log; exit $$status

.PHONY: equiv-layout-hos_bank equiv-layout-hos_xbar
equiv-layout-hos_bank equiv-layout-hos_xbar: equiv-layout-%: build/synth/%/netlist.v
	@test -n "$(EQUIV_NETLIST)" || { echo "equiv-layout-$*: EQUIV_NETLIST names no netlist"; exit 1; }
	@echo "equivalence: $(EQUIV_NETLIST) against the synthesized netlist of $*"
	@$(call equiv_layout_run,$*,$(EQUIV_NETLIST),build/equiv/$*-layout)

# Every program above must be on the path; CI calls this first
.PHONY: tools-check
tools-check:
	@for program in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$program > /dev/null || { echo "missing program: $$program"; exit 1; }; \
	  echo "found $$program"; \
	done

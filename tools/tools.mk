# Tool commands

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy
EQ_TOOL    := eqcheck

# Place and route
PNR        := $(PNR_TOOL) -exit

# Router log lines that a check report leaves out, and the messages of a
# constraint that matches nothing (grep, basic and extended)
PNR_ROUTINE_LINES := ^read \|^\[INFO\|^generated-by
PNR_UNMATCHED     := not found|matched no|no objects

# Synthesis
HOLD_FLITS ?=
SYNTH_PARAMETERS := $(if $(HOLD_FLITS),HOLD_FLITS=$(HOLD_FLITS))
SYNTH_NETLIST    := $(BUILD)/$(TOP)/1_synth.v
SYNTH_LOG        := $(BUILD)/$(TOP)/1_synth.log
SYNTH_SOURCES    ?=
SYNTH_LIB_DIR    := $(BUILD)/$(TOP)/lib
SYNTH_INPUTS     := design.json $(sort $(wildcard rtl/*.sv rtl/*.svh)) $(sort $(wildcard constraints/*.sdc)) \
                    tools/synth.tcl tools/sources.tcl /opt/signoff/sdc.tcl
SYNTH_WORDS      := netlist=$(SYNTH_NETLIST) log=$(SYNTH_LOG) reports=$(BUILD)/$(TOP)/synth libs=$(SYNTH_LIB_DIR) \
                    $(if $(SYNTH_PARAMETERS),parameters=$(SYNTH_PARAMETERS)) $(if $(SYNTH_SOURCES),sources='$(SYNTH_SOURCES)')
ASAP7_LIBS       := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Unpack the slow-corner libraries
$(SYNTH_LIB_DIR)/unpacked.txt:
	mkdir -p $(SYNTH_LIB_DIR)
	for vt in LVT RVT SLVT; do \
	  for group in AO INVBUF OA SIMPLE; do \
	    for lib in $(ASAP7_LIBS)/asap7sc7p5t_$${group}_$${vt}_SS_nldm_*.lib.gz; do \
	      gunzip -c $$lib > $(SYNTH_LIB_DIR)/$$(basename $$lib .gz); \
	    done; \
	  done; \
	  cp $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$${vt}_SS_nldm_220123.lib $(SYNTH_LIB_DIR)/; \
	done
	cp $(ASAP7_LIBS)/fakeram_256x128.lib $(SYNTH_LIB_DIR)/
	ls $(SYNTH_LIB_DIR)/*.lib > $@

# The tool's version is a word of the command, so a new build reruns the step.
synth: $(SYNTH_LIB_DIR)/unpacked.txt
	flow/run_stage.sh synth -o $(SYNTH_NETLIST) -o $(SYNTH_LOG) $(addprefix -i ,$(SYNTH_INPUTS)) -l $(BUILD)/$(TOP)/synth.log -- \
	  env SYNTH_VERSION="$$($(SYNTH_TOOL) --version)" $(SYNTH_TOOL) tools/synth.tcl $(SYNTH_WORDS)
	cat $(SYNTH_LOG)

# Equivalence of the latest netlist with the RTL
equivalence: place
	BUILD=$(BUILD) THREADS=$(THREADS) SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SOURCES="$(SYNTH_SOURCES)" tools/eqcheck.sh

.PHONY: equivalence

# Simulation of a file list in four states, cell specify blocks off
SIM_FILELIST := $(SIM_TOOL) sim -nospecify --top {top} -f {sources}

# B0 synthesis of the patched RTL, which the sign-off's equivalence check
# takes as the reference of the B0 layout
B0_SYNTH_NETLIST := $(BUILD)/b0/1_synth.v
B0_SYNTH_LOG     := $(BUILD)/b0/1_synth.log
B0_SOURCES        = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BUILD)/b0/design.json)

b0-synth: b0-rtl $(SYNTH_LIB_DIR)/unpacked.txt
	flow/run_stage.sh b0_synth -o $(B0_SYNTH_NETLIST) -o $(B0_SYNTH_LOG) \
	  $$(for file in $(BUILD)/b0/design.json $(B0_SOURCES); do echo "-i $$file"; done) \
	  $(addprefix -i ,$(sort $(wildcard constraints/*.sdc)) tools/synth.tcl tools/sources.tcl /opt/signoff/sdc.tcl) \
	  -l $(BUILD)/b0/synth.log -- \
	  env SYNTH_VERSION="$$($(SYNTH_TOOL) --version)" $(SYNTH_TOOL) tools/synth.tcl \
	  netlist=$(B0_SYNTH_NETLIST) log=$(B0_SYNTH_LOG) reports=$(BUILD)/b0/synth libs=$(SYNTH_LIB_DIR) \
	  sources="$(B0_SOURCES)"

# Equivalence of the B0 layout's netlist with the patched RTL
# The A0 synthesis stages are no hints here: with them the search found no
# relation between the registers and ended without an answer.
b0-equivalence: b0-eco $(SYNTH_LIB_DIR)/unpacked.txt
	BUILD=$(BUILD) THREADS=$(THREADS) EQ_WORK=$(BUILD)/b0/eqcheck EQ_STAGES= SOURCES="$(B0_SOURCES)" \
	  tools/eqcheck.sh $(BUILD)/b0/final.v

.PHONY: b0-synth b0-equivalence

# B1 synthesis and equivalence, as for B0, from the RTL with both patches
B1_SYNTH_NETLIST := $(BUILD)/b1/1_synth.v
B1_SYNTH_LOG     := $(BUILD)/b1/1_synth.log
B1_SOURCES        = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BUILD)/b1/design.json)

b1-synth: b1-rtl $(SYNTH_LIB_DIR)/unpacked.txt
	flow/run_stage.sh b1_synth -o $(B1_SYNTH_NETLIST) -o $(B1_SYNTH_LOG) \
	  $$(for file in $(BUILD)/b1/design.json $(B1_SOURCES); do echo "-i $$file"; done) \
	  $(addprefix -i ,$(sort $(wildcard constraints/*.sdc)) tools/synth.tcl tools/sources.tcl /opt/signoff/sdc.tcl) \
	  -l $(BUILD)/b1/synth.log -- \
	  env SYNTH_VERSION="$$($(SYNTH_TOOL) --version)" $(SYNTH_TOOL) tools/synth.tcl \
	  netlist=$(B1_SYNTH_NETLIST) log=$(B1_SYNTH_LOG) reports=$(BUILD)/b1/synth libs=$(SYNTH_LIB_DIR) \
	  sources="$(B1_SOURCES)"

b1-equivalence: b1-eco $(SYNTH_LIB_DIR)/unpacked.txt
	BUILD=$(BUILD) THREADS=$(THREADS) EQ_WORK=$(BUILD)/b1/eqcheck EQ_STAGES= SOURCES="$(B1_SOURCES)" \
	  tools/eqcheck.sh $(BUILD)/b1/final.v

.PHONY: b1-synth b1-equivalence

# C0 synthesis of the B1 RTL with the C0 patch, and equivalence of a C0
# netlist with it, as for B1. C0_NETLIST picks the netlist to prove.
C0_SYNTH_NETLIST := $(BUILD)/c0/1_synth.v
C0_SYNTH_LOG     := $(BUILD)/c0/1_synth.log
C0_NETLIST       ?= $(BUILD)/c0/3_place.v

c0-synth: c0-rtl $(SYNTH_LIB_DIR)/unpacked.txt
	flow/run_stage.sh c0_synth -o $(C0_SYNTH_NETLIST) -o $(C0_SYNTH_LOG) \
	  $$(for file in $(BUILD)/c0/design.json $(C0_SOURCES); do echo "-i $$file"; done) \
	  $(addprefix -i ,$(sort $(wildcard constraints/*.sdc)) tools/synth.tcl tools/sources.tcl /opt/signoff/sdc.tcl) \
	  -l $(BUILD)/c0/synth.log -- \
	  env SYNTH_VERSION="$$($(SYNTH_TOOL) --version)" $(SYNTH_TOOL) tools/synth.tcl \
	  netlist=$(C0_SYNTH_NETLIST) log=$(C0_SYNTH_LOG) reports=$(BUILD)/c0/synth libs=$(SYNTH_LIB_DIR) \
	  sources="$(C0_SOURCES)"
	cat $(C0_SYNTH_LOG)

c0-equivalence: c0-place $(SYNTH_LIB_DIR)/unpacked.txt
	BUILD=$(BUILD) THREADS=$(THREADS) EQ_WORK=$(BUILD)/c0/eqcheck EQ_STAGES=$(BUILD)/c0/synth/stages SOURCES="$(C0_SOURCES)" \
	  tools/eqcheck.sh $(C0_NETLIST)

.PHONY: c0-synth c0-equivalence

# C1 synthesis of the C0 RTL with the C1 patch, built like the C0
# synthesis, and equivalence of the C1 layout's netlist with it, as for B1. The C0 routed netlist must fail the
# same proof, which shows that the check sees the change.
C1_SYNTH_NETLIST := $(BUILD)/c1/1_synth.v
C1_SYNTH_LOG     := $(BUILD)/c1/1_synth.log

c1-synth: c1-rtl c0-synth $(SYNTH_LIB_DIR)/unpacked.txt
	flow/run_stage.sh c1_synth -o $(C1_SYNTH_NETLIST) -o $(C1_SYNTH_LOG) \
	  $$(for file in $(BUILD)/c1/design.json $(C1_SOURCES); do echo "-i $$file"; done) \
	  $(addprefix -i ,$(sort $(wildcard constraints/*.sdc)) tools/synth.tcl tools/sources.tcl /opt/signoff/sdc.tcl \
	    $(BUILD)/c0/synth/choices.txt) \
	  -l $(BUILD)/c1/synth.log -- \
	  env SYNTH_VERSION="$$($(SYNTH_TOOL) --version)" $(SYNTH_TOOL) tools/synth.tcl \
	  netlist=$(C1_SYNTH_NETLIST) log=$(C1_SYNTH_LOG) reports=$(BUILD)/c1/synth libs=$(SYNTH_LIB_DIR) \
	  sources="$(C1_SOURCES)" like=$(BUILD)/c0/synth/choices.txt

c1-equivalence: c1-eco c1-rtl $(SYNTH_LIB_DIR)/unpacked.txt
	BUILD=$(BUILD) THREADS=$(THREADS) EQ_WORK=$(BUILD)/c1/eqcheck EQ_STAGES= SOURCES="$(C1_SOURCES)" \
	  tools/eqcheck.sh $(BUILD)/c1/final.v

# Prove the C0 routed netlist against the C1 RTL and keep the verdict. The
# target fails if that proof passes.
c1-equivalence-c0: c1-rtl $(SYNTH_LIB_DIR)/unpacked.txt
	@status=0; \
	BUILD=$(BUILD) THREADS=$(THREADS) EQ_WORK=$(BUILD)/c1/eqcheck_c0 EQ_STAGES= SOURCES="$(C1_SOURCES)" \
	  tools/eqcheck.sh $(BUILD)/c0/final.v > $(BUILD)/c1/eqcheck_c0.log 2>&1 || status=$$?; \
	tail -n 3 $(BUILD)/c1/eqcheck_c0.log; \
	echo "c1-equivalence-c0: the C0 routed netlist against the C1 RTL ends with exit $$status" \
	  | tee $(BUILD)/c1/eqcheck_c0_verdict.txt; \
	test $$status -ne 0

.PHONY: c1-synth c1-equivalence c1-equivalence-c0

# D0 synthesis of the C1 RTL with the D0 patch, against the D0 constraints,
# and equivalence of a D0 netlist with it. D0_NETLIST picks the netlist to
# prove.
D0_SYNTH_NETLIST  = $(D0_DIR)/1_synth.v
D0_SYNTH_LOG      = $(D0_DIR)/1_synth.log
D0_NETLIST       ?= $(D0_DIR)/3_place.v

d0-synth: d0-rtl $(SYNTH_LIB_DIR)/unpacked.txt
	flow/run_stage.sh d0_synth -o $(D0_SYNTH_NETLIST) -o $(D0_SYNTH_LOG) \
	  $$(for file in $(D0_DIR)/design.json $(D0_SOURCES); do echo "-i $$file"; done) \
	  $(addprefix -i ,$(sort $(wildcard constraints/*.sdc)) tools/synth.tcl tools/sources.tcl /opt/signoff/sdc.tcl) \
	  -l $(D0_DIR)/synth.log -- \
	  env SYNTH_VERSION="$$($(SYNTH_TOOL) --version)" $(SYNTH_TOOL) tools/synth.tcl \
	  netlist=$(D0_SYNTH_NETLIST) log=$(D0_SYNTH_LOG) reports=$(D0_DIR)/synth libs=$(SYNTH_LIB_DIR) \
	  sources="$(D0_SOURCES)" sdc=constraints/llrb_d0_func.sdc
	cat $(D0_SYNTH_LOG)

d0-equivalence: d0-place $(SYNTH_LIB_DIR)/unpacked.txt
	BUILD=$(BUILD) THREADS=$(THREADS) EQ_WORK=$(D0_DIR)/eqcheck EQ_STAGES=$(D0_DIR)/synth/stages SOURCES="$(D0_SOURCES)" \
	  tools/eqcheck.sh $(D0_NETLIST)

# The C1 routed netlist against the D0 RTL must be found different, not
# merely fail, because the D0 patch changes the pass end and the reported
# counts
d0-equivalence-c1: d0-rtl c0-final c1 $(SYNTH_LIB_DIR)/unpacked.txt
	@status=0; \
	BUILD=$(BUILD) THREADS=$(THREADS) EQ_WORK=$(D0_DIR)/eqcheck_c1 EQ_STAGES= SOURCES="$(D0_SOURCES)" \
	  tools/eqcheck.sh $(C1_DIR)/final.v > $(D0_DIR)/eqcheck_c1.log 2>&1 || status=$$?; \
	tail -n 3 $(D0_DIR)/eqcheck_c1.log; \
	echo "d0-equivalence-c1: the C1 routed netlist against the D0 RTL ends with exit $$status" \
	  | tee $(D0_DIR)/eqcheck_c1_verdict.txt; \
	test $$status -ne 0 && grep -q 'Verdict: NOT-EQUIVALENT' $(D0_DIR)/eqcheck_c1.log

.PHONY: d0-synth d0-equivalence d0-equivalence-c1

# Full-design synthesis, place and route, and packing

TOP          := sonar_top
FLOW_BUILD   := $(BUILD)/flow
RTL_PACKAGES := rtl/generated/filter_coeffs.svh $(sort $(wildcard rtl/*/*_pkg.sv))
RTL_SOURCES  := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*/*.sv)))
ECP5_LIBRARY := -v $(shell yosys-config --datdir)/ecp5/cells_bb.v -v scripts/ecp5_io_cells.v
DEVICE       := --85k --package CABGA381 --speed 8
LPF          := constraints/sonar.lpf
SEED         ?= 3
SEEDS        ?= 1 2 3 4
FLOORPLAN    ?= 0
DSP_PLAN     ?= 1
ROUTER       ?= router2
PNR_OPTIONS  ?=
# Wall-clock limit of one place and route, in seconds. router2 either
# converges within about an hour on this design or keeps thousands of
# overused wires for hours, so a seed that reaches the limit is stopped and
# reported (exit status 124) and make pnr-seeds still ends with its table.
PNR_TIME_LIMIT ?= 5400
PNR_FLOORPLAN = $(if $(filter 1,$(DSP_PLAN)),--pre-place constraints/dsp_plan.py) \
                $(if $(filter 1,$(FLOORPLAN)),--pre-place constraints/floorplan.py)
PNR_BUILD     = $(FLOW_BUILD)/seed$(SEED)$(if $(filter 1,$(FLOORPLAN)),_floorplan)

.PHONY: synth synth-pack pnr pack pnr-seeds flow-report

synth: $(FLOW_BUILD)/$(TOP).json

$(FLOW_BUILD)/$(TOP).json: $(RTL_SOURCES)
	mkdir -p $(FLOW_BUILD)
	yosys -q -l $(FLOW_BUILD)/synth.log -p "read_slang --empty-blackboxes $(ECP5_LIBRARY) \
	  $(RTL_SOURCES) --top $(TOP); \
	  synth_ecp5 -top $(TOP) -nowidelut -json $@; \
	  tee -q -o $(FLOW_BUILD)/utilization.txt stat"
	$(PYTHON) scripts/report_synth.py $(FLOW_BUILD)/utilization.txt
	$(PYTHON) scripts/check_reset_copies.py $@ $(TOP)

# Place and route one seed, with every clock and hold judged. Old results
# are removed first and the exit status is kept, so the report runs even
# when nextpnr stops on a timing failure and never reads a stale run.
pnr: $(FLOW_BUILD)/$(TOP).json
	mkdir -p $(PNR_BUILD)
	rm -f $(PNR_BUILD)/report.json $(PNR_BUILD)/nextpnr.log $(PNR_BUILD)/nextpnr.status \
	  $(PNR_BUILD)/routed.json $(PNR_BUILD)/summary.json $(PNR_BUILD)/placement.png
	nextpnr-ecp5 --version > $(PNR_BUILD)/version.txt 2>&1
	timeout $(PNR_TIME_LIMIT) nextpnr-ecp5 $(DEVICE) --json $(FLOW_BUILD)/$(TOP).json --lpf $(LPF) $(PNR_FLOORPLAN) \
	  --placer static --router $(ROUTER) $(PNR_OPTIONS) --seed $(SEED) --report $(PNR_BUILD)/report.json --detailed-timing-report \
	  --placed-svg $(PNR_BUILD)/placed.svg --write $(PNR_BUILD)/routed.json \
	  --textcfg $(PNR_BUILD)/$(TOP).config --log $(PNR_BUILD)/nextpnr.log -q; \
	  echo $$? > $(PNR_BUILD)/nextpnr.status
	status=0; $(PYTHON) scripts/report_pnr.py $(PNR_BUILD) || status=1; \
	  $(PYTHON) scripts/check_routed.py $(PNR_BUILD) || status=1; exit $$status

# Synthesize and run the packer alone, which proves in CI that the design
# packs and fits the device; placement, routing and the bitstream are left
# to make pack. The status is kept so the report runs on a failed packer too.
PACKER_BUILD := $(FLOW_BUILD)/packer

synth-pack: $(FLOW_BUILD)/$(TOP).json $(LPF)
	mkdir -p $(PACKER_BUILD)
	rm -f $(PACKER_BUILD)/nextpnr.log $(PACKER_BUILD)/nextpnr.status $(PACKER_BUILD)/report.json
	nextpnr-ecp5 --version > $(PACKER_BUILD)/version.txt 2>&1
	nextpnr-ecp5 $(DEVICE) --json $(FLOW_BUILD)/$(TOP).json --lpf $(LPF) --pack-only \
	  --report $(PACKER_BUILD)/report.json --log $(PACKER_BUILD)/nextpnr.log -q; \
	  echo $$? > $(PACKER_BUILD)/nextpnr.status
	$(PYTHON) scripts/report_pack.py $(PACKER_BUILD)

# Place, route and pack a bitstream for the release, on a run that may miss
# timing
pack: $(FLOW_BUILD)/pack/$(TOP).bit

$(FLOW_BUILD)/pack/$(TOP).bit: $(FLOW_BUILD)/$(TOP).json $(LPF)
	mkdir -p $(FLOW_BUILD)/pack
	nextpnr-ecp5 --version > $(FLOW_BUILD)/pack/version.txt 2>&1
	nextpnr-ecp5 $(DEVICE) --json $(FLOW_BUILD)/$(TOP).json --lpf $(LPF) $(PNR_FLOORPLAN) \
	  --placer static --router $(ROUTER) $(PNR_OPTIONS) --seed $(SEED) --timing-allow-fail --report $(FLOW_BUILD)/pack/report.json \
	  --write $(FLOW_BUILD)/pack/routed.json --textcfg $(FLOW_BUILD)/pack/$(TOP).config --log $(FLOW_BUILD)/pack/nextpnr.log -q; \
	  status=$$?; echo $$status > $(FLOW_BUILD)/pack/nextpnr.status; exit $$status
	ecppack --compress --input $(FLOW_BUILD)/pack/$(TOP).config --bit $@
	$(PYTHON) scripts/report_pnr.py --pack-only $(FLOW_BUILD)/pack
	$(PYTHON) scripts/check_routed.py $(FLOW_BUILD)/pack

# Four seeds side by side, one core each, then one table of every seed. A
# seed that fails still has its row, so its make error is not fatal here.
pnr-seeds: $(FLOW_BUILD)/$(TOP).json
	-$(MAKE) -j4 --keep-going $(addprefix pnr-seed-,$(SEEDS))
	$(PYTHON) scripts/seed_table.py --committed $(SEED) \
	  $(foreach seed,$(SEEDS),$(FLOW_BUILD)/seed$(seed)$(if $(filter 1,$(FLOORPLAN)),_floorplan))

pnr-seed-%:
	$(MAKE) --no-print-directory pnr SEED=$* FLOORPLAN=$(FLOORPLAN) DSP_PLAN=$(DSP_PLAN) ROUTER=$(ROUTER) PNR_OPTIONS="$(PNR_OPTIONS)" \
	  PNR_TIME_LIMIT=$(PNR_TIME_LIMIT) > $(FLOW_BUILD)/seed$*.out 2>&1; \
	  status=$$?; tail -n 12 $(FLOW_BUILD)/seed$*.out; exit $$status

# Routed clock crossings of one run
crossings:
	$(PYTHON) scripts/check_crossings.py $(PNR_BUILD)

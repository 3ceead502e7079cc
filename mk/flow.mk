# Full-design synthesis, place and route, and packing

TOP          := sonar_top
FLOW_BUILD   := $(BUILD)/flow
RTL_PACKAGES := rtl/generated/filter_coeffs.svh $(sort $(wildcard rtl/*/*_pkg.sv))
RTL_SOURCES  := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*/*.sv)))
ECP5_LIBRARY := -v $(shell yosys-config --datdir)/ecp5/cells_bb.v -v scripts/ecp5_io_cells.v -v scripts/ecp5_ram_cells.v
DEVICE       := --85k --package CABGA381 --speed 8
LPF          := constraints/sonar.lpf
SEED         ?= 3
SEEDS        ?= 1 2 3 4
DSP_PLAN     ?= 1
ROUTER       ?= router2
PNR_OPTIONS  ?=
# Wall-clock limit of one place and route, in seconds. router2 either
# converges within about an hour on this design or keeps thousands of
# overused wires for hours, so a seed that reaches the limit is stopped and
# reported (exit status 124) and make pnr-seeds still ends with its table.
PNR_TIME_LIMIT ?= 5400
PNR_PLAN     = $(if $(filter 1,$(DSP_PLAN)),--pre-place constraints/dsp_plan.py)
PNR_BUILD    = $(FLOW_BUILD)/seed$(SEED)
IDENTITY_PATTERN := rtl/generated/identity_pattern.hex

.PHONY: synth synth-pack pnr pack pnr-seeds flow-report crossings crossings-netlist

synth: $(FLOW_BUILD)/$(TOP).json

$(FLOW_BUILD)/$(TOP).json: $(RTL_SOURCES) $(IDENTITY_PATTERN)
	mkdir -p $(FLOW_BUILD)
	yosys -q -l $(FLOW_BUILD)/synth.log -p "read_slang --empty-blackboxes $(ECP5_LIBRARY) \
	  $(RTL_SOURCES) --top $(TOP); \
	  synth_ecp5 -top $(TOP) -nowidelut -json $@; \
	  tee -q -o $(FLOW_BUILD)/utilization.txt stat"
	$(PYTHON) scripts/report_synth.py $(FLOW_BUILD)/utilization.txt
	$(PYTHON) scripts/check_reset_copies.py $@ $(TOP)
	$(PYTHON) scripts/check_crossings.py --netlist $@

# Place and route one seed, with every clock and hold judged. Old results
# are removed first and the exit status is kept, so the report runs even
# when nextpnr stops on a timing failure and never reads a stale run. The
# report also checks the routing and seals the run for make pack.
pnr: $(FLOW_BUILD)/$(TOP).json
	mkdir -p $(PNR_BUILD)
	rm -f $(PNR_BUILD)/report.json $(PNR_BUILD)/nextpnr.log $(PNR_BUILD)/nextpnr.status $(PNR_BUILD)/global_lines.txt \
	  $(PNR_BUILD)/routed.json $(PNR_BUILD)/summary.json $(PNR_BUILD)/placement.png \
	  $(PNR_BUILD)/$(TOP).config $(PNR_BUILD)/$(TOP).bit
	nextpnr-ecp5 --version > $(PNR_BUILD)/version.txt 2>&1
	GLOBAL_LINES_REPORT=$(PNR_BUILD)/global_lines.txt \
	timeout $(PNR_TIME_LIMIT) nextpnr-ecp5 $(DEVICE) --json $(FLOW_BUILD)/$(TOP).json --lpf $(LPF) $(PNR_PLAN) \
	  --pre-place scripts/check_global_lines.py --placer static --router $(ROUTER) $(PNR_OPTIONS) --seed $(SEED) --report $(PNR_BUILD)/report.json --detailed-timing-report \
	  --placed-svg $(PNR_BUILD)/placed.svg --write $(PNR_BUILD)/routed.json \
	  --textcfg $(PNR_BUILD)/$(TOP).config --log $(PNR_BUILD)/nextpnr.log -q; \
	  echo $$? > $(PNR_BUILD)/nextpnr.status
	$(PYTHON) scripts/report_pnr.py $(PNR_BUILD)

# Judge an existing run again without placing or routing it
flow-report:
	$(PYTHON) scripts/report_pnr.py $(PNR_BUILD)

# Synthesize and run the packer alone, which proves in CI that the design
# packs and fits the device; placement, routing and the bitstream are left
# to make pnr and make pack. The status is kept so the report runs on a
# failed packer too.
PACKER_BUILD := $(FLOW_BUILD)/packer

synth-pack: $(FLOW_BUILD)/$(TOP).json $(LPF)
	mkdir -p $(PACKER_BUILD)
	rm -f $(PACKER_BUILD)/nextpnr.log $(PACKER_BUILD)/nextpnr.status $(PACKER_BUILD)/report.json
	nextpnr-ecp5 --version > $(PACKER_BUILD)/version.txt 2>&1
	nextpnr-ecp5 $(DEVICE) --json $(FLOW_BUILD)/$(TOP).json --lpf $(LPF) --pack-only \
	  --report $(PACKER_BUILD)/report.json --log $(PACKER_BUILD)/nextpnr.log -q; \
	  echo $$? > $(PACKER_BUILD)/nextpnr.status
	rm -f $(PACKER_BUILD)/global_lines.txt
	-GLOBAL_LINES_REPORT=$(PACKER_BUILD)/global_lines.txt GLOBAL_LINES_STOP=1 \
	  nextpnr-ecp5 $(DEVICE) --json $(FLOW_BUILD)/$(TOP).json --lpf $(LPF) --placer static \
	  --pre-place scripts/check_global_lines.py --log $(PACKER_BUILD)/global_lines.log -q
	$(PYTHON) scripts/report_pack.py $(PACKER_BUILD)

# Pack the bitstream from the judged run of the seed. Nothing is placed or
# routed here. The report stops the pack unless the run's summary passed and
# still matches the configuration, log and reports of the run. The sealed
# configuration is never written: the identity words go into a copy, which
# must differ from it only in the identity block RAM, and the words are read
# back from the bitstream. COMMIT empty takes HEAD from git.
RELEASE ?= 3.0
COMMIT  ?=
IDENTITY = $(PNR_BUILD)/identity

pack:
	rm -f $(PNR_BUILD)/$(TOP).bit $(IDENTITY).hex $(IDENTITY).json $(IDENTITY)_ecpbram.config \
	  $(IDENTITY).config $(IDENTITY)_unpacked.config
	$(PYTHON) scripts/report_pnr.py --judged $(PNR_BUILD)
	$(PYTHON) scripts/identity_image.py words --release $(RELEASE) $(if $(COMMIT),--commit $(COMMIT)) \
	  --seed $(SEED) --run $(PNR_BUILD) --out $(IDENTITY).hex --record $(IDENTITY).json
	ecpbram --input $(PNR_BUILD)/$(TOP).config --output $(IDENTITY)_ecpbram.config \
	  --from $(IDENTITY_PATTERN) --to $(IDENTITY).hex
	$(PYTHON) scripts/identity_image.py patch --sealed $(PNR_BUILD)/$(TOP).config \
	  --rewritten $(IDENTITY)_ecpbram.config --pattern $(IDENTITY_PATTERN) --words $(IDENTITY).hex \
	  --out $(IDENTITY).config --record $(IDENTITY).json
	ecppack --compress --input $(IDENTITY).config --bit $(PNR_BUILD)/$(TOP).bit
	ecpunpack $(PNR_BUILD)/$(TOP).bit $(IDENTITY)_unpacked.config
	$(PYTHON) scripts/identity_image.py readback --sealed $(PNR_BUILD)/$(TOP).config --copy $(IDENTITY).config \
	  --unpacked $(IDENTITY)_unpacked.config --pattern $(IDENTITY_PATTERN) --words $(IDENTITY).hex \
	  --bitstream $(PNR_BUILD)/$(TOP).bit --record $(IDENTITY).json
	$(PYTHON) scripts/report_pnr.py --judged $(PNR_BUILD) --bitstream $(PNR_BUILD)/$(TOP).bit

# Four seeds side by side, one core each, then one table of every seed. A
# seed that fails still has its row, so its make error is not fatal here.
pnr-seeds: $(FLOW_BUILD)/$(TOP).json
	-$(MAKE) -j4 --keep-going $(addprefix pnr-seed-,$(SEEDS))
	$(PYTHON) scripts/seed_table.py --committed $(SEED) \
	  $(foreach seed,$(SEEDS),$(FLOW_BUILD)/seed$(seed))

# The seeds never synthesize again, because four sub-makes that each find a
# source newer than the netlist would write it at once
pnr-seed-%:
	$(MAKE) --no-print-directory --old-file=$(FLOW_BUILD)/$(TOP).json pnr SEED=$* DSP_PLAN=$(DSP_PLAN) ROUTER=$(ROUTER) PNR_OPTIONS="$(PNR_OPTIONS)" \
	  PNR_TIME_LIMIT=$(PNR_TIME_LIMIT) > $(FLOW_BUILD)/seed$*.out 2>&1; \
	  status=$$?; tail -n 12 $(FLOW_BUILD)/seed$*.out; exit $$status

# Routed clock crossings of one run
crossings:
	$(PYTHON) scripts/check_crossings.py $(PNR_BUILD)

# Clock crossings of the synthesized netlist, judged on structure alone
crossings-netlist: $(FLOW_BUILD)/$(TOP).json
	$(PYTHON) scripts/check_crossings.py --netlist $<

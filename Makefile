# embroider-voq build

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
export FLOW_HOME THREADS
export TMPDIR = /tmp

STAGE = python3 flow/stage.py
OPENROAD = openroad -exit -no_init -threads $(THREADS)
SDC_FAULTS = --fail-on 'WARNING STA-[0-9]+\].* not found'

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has
# no scan twin, which leaves the flops on DFFHQN for the scan swap.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

PORT_RTL = $(shell python3 flow/design_files.py designs/voq_port.json)
TOP_RTL = $(shell python3 flow/design_files.py designs/voq.json)
PORT_TCL = flow/load.tcl flow/voq_port/level.tcl
TOP_TCL = flow/load.tcl flow/voq/level.tcl
PORT_SDC = constraints/voq_port_flow.sdc constraints/voq_port.sdc
TOP_SDC = constraints/voq_flow.sdc constraints/voq.sdc

.PHONY: all port port-synth port-floorplan port-pdn port-scan port-place port-views \
        top top-synth top-floorplan top-pdn top-place early check model clean

all: top

# Partition
port: port-place

port-synth:
	$(STAGE) voq_port synth --inputs designs/voq_port.json $(PORT_RTL) flow/voq_port/config.mk \
	  --outputs build/voq_port/synth.v -- sh -c '\
	  rm -rf build/voq_port/orfs && \
	  $(ORFS) WORK_HOME=build/voq_port/orfs DESIGN_CONFIG=flow/voq_port/config.mk \
	    build/voq_port/orfs/results/asap7/voq_port/base/1_2_yosys.v && \
	  cp build/voq_port/orfs/results/asap7/voq_port/base/1_2_yosys.v build/voq_port/synth.v'
	@python3 flow/synth_count.py build/voq_port/orfs/reports/asap7/voq_port/base/synth_stat.txt

port-floorplan: port-synth
	$(STAGE) voq_port floorplan --inputs build/voq_port/synth.v $(PORT_TCL) $(PORT_SDC) flow/pins.tcl flow/voq_port/floorplan.tcl \
	  --outputs build/voq_port/2_floorplan.odb $(SDC_FAULTS) -- \
	  env LEVEL=voq_port NETLIST=build/voq_port/synth.v $(OPENROAD) flow/voq_port/floorplan.tcl

port-pdn: port-floorplan
	$(STAGE) voq_port pdn --inputs build/voq_port/2_floorplan.odb $(PORT_TCL) $(PORT_SDC) flow/voq_port/pdn.tcl \
	  --outputs build/voq_port/3_pdn.odb $(SDC_FAULTS) -- \
	  env LEVEL=voq_port $(OPENROAD) flow/voq_port/pdn.tcl

port-scan: port-pdn
	$(STAGE) voq_port scan --inputs build/voq_port/3_pdn.odb $(PORT_TCL) $(PORT_SDC) flow/scan_swap.tcl \
	  --outputs build/voq_port/4_scan.odb $(SDC_FAULTS) -- \
	  env LEVEL=voq_port $(OPENROAD) flow/scan_swap.tcl

port-place: port-scan
	$(STAGE) voq_port place --inputs build/voq_port/4_scan.odb $(PORT_TCL) $(PORT_SDC) flow/place.tcl flow/scan_stitch.tcl flow/place_reports.tcl \
	  --outputs build/voq_port/5_place.odb $(SDC_FAULTS) -- \
	  env LEVEL=voq_port $(OPENROAD) flow/place.tcl
	@cat build/voq_port/reports/5_place_summary.txt

# Checks
early:
	signoff run signoff/voq_port.toml --early build/voq_port/5_place.odb
	signoff run signoff/voq.toml --early build/voq/synth.v

check:
	openroad -exit -no_init -python tests/check_floorplan.py voq_port

model:
	model/murphi/run.sh

clean:
	rm -rf build/voq_port build/voq

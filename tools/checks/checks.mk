# SCAN SHIFT AND FOUR-STATE RESET
# The simulator runs the netlist from X with the kit's cell models, so
# timing checks and specify paths are off.
CHECK_SIM      = poppy sim --threads 4 --build-threads 4 -nospecify -f {files} --top {top}
SCAN_NETLIST  ?= $(RESULTS)/3_place.v
SCAN_CHAINS   ?= $(RESULTS)/scan_chains.json
XPROP_NETLIST ?= $(RESULTS)/3_place.v
CHECKS_DIR    ?= $(BUILD)/checks

SCAN_RUN = python3 tests/scan/run_scan.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	--work $(CHECKS_DIR)/scan --simulator '$(CHECK_SIM) -I {include}'

XPROP_RTL_RUN = python3 tests/xprop/run_xprop.py --rtl . --design $(DESIGN_JSON) --work $(CHECKS_DIR)/xprop_rtl \
	--simulator '$(CHECK_SIM)'

XPROP_NETLIST_RUN = python3 tests/xprop/run_xprop.py --netlist $(XPROP_NETLIST) --work $(CHECKS_DIR)/xprop_netlist \
	--simulator '$(CHECK_SIM)'

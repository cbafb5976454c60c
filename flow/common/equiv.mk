# $(call flow_equiv,LEVEL,NETLIST,SYNTHESIS SETTINGS): the level's last netlist against its RTL,
# in functional mode. The scan outputs, which the RTL ties low, are left out on both sides.
EQUIV_SCRIPT := $(ROOT)/tools/equiv.sh
flow_equiv = $(3) EQUIV_NETLIST=$(2) EQUIV_SYNTH_NETLIST=$(BUILD)/$(1)/1_synth.v \
	EQUIV_BUILD=$(BUILD)/equiv EQUIV_CLOCKS=clk EQUIV_HOLD="scan_en=0 scan_mode=0" \
	EQUIV_REMOVE_PORTS=scan_out $(EQUIV_SCRIPT) $(1)

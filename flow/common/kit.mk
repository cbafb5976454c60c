# SKY130HD CELLS
PLATFORM_DIR  := $(FLOW_HOME)/platforms/sky130hd
KIT_TECH_LEF  := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
KIT_CELL_LEF  := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
KIT_CELL_GDS  := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
KIT_LAYERS    := $(PLATFORM_DIR)/sky130hd.lyt
KIT_RC        := $(PLATFORM_DIR)/setRC.tcl

# Corners: setup at the slow one, hold at both, views at all three.
KIT_CORNER_slow := ss_100C_1v60
KIT_CORNER_typ  := tt_025C_1v80
KIT_CORNER_fast := ff_n40C_1v95
KIT_LIB_DIR   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
KIT_LIB_slow  := $(KIT_LIB_DIR)/sky130_fd_sc_hd__$(KIT_CORNER_slow).lib
KIT_LIB_typ   := $(KIT_LIB_DIR)/sky130_fd_sc_hd__$(KIT_CORNER_typ).lib
KIT_LIB_fast  := $(KIT_LIB_DIR)/sky130_fd_sc_hd__$(KIT_CORNER_fast).lib

# Slow timing takes the maximum RC rules, fast timing the minimum ones, as sign-off does.
KIT_RCX_DIR   := $(PDK_ROOT)/sky130A/libs.tech/openlane
KIT_RCX_slow  := $(KIT_RCX_DIR)/rules.openrcx.sky130A.max.calibre
KIT_RCX_typ   := $(KIT_RCX_DIR)/rules.openrcx.sky130A.nom.calibre
KIT_RCX_fast  := $(KIT_RCX_DIR)/rules.openrcx.sky130A.min.calibre

KIT_SITE      := unithd
KIT_TAP_CELL  := sky130_fd_sc_hd__tapvpwrvgnd_1
KIT_DIODE     := sky130_fd_sc_hd__diode_2
KIT_TIE_CELL  := sky130_fd_sc_hd__conb_1
KIT_FILL      := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
# Free rows take decap cells where they fit (three sites and more), and plain fill only in
# the gaps of one or two sites left. The placer fills each gap with the widest cell first.
KIT_DECAP     := sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
                 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
KIT_FILL_GAPS := $(KIT_DECAP) sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
KIT_POWER     := VPWR
KIT_GROUND    := VGND

# Probe, bleeder and low-power cells have no place in a plain logic block. The probe cell's
# pins also cannot be reached by the router.
KIT_DONT_USE  := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*

# SRAM MACRO
SRAM          := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_DIR      := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_GDS      := $(SRAM_DIR)/gds/$(SRAM).gds
SRAM_LEF      := $(KIT_BUILD)/$(SRAM).lef
SRAM_LIB      := $(KIT_BUILD)/$(SRAM)_TT_1p8V_25C.lib

# RUN-TIME COPIES OF KIT VIEWS
# The SRAM's Liberty limits address and mask pins to a 0.04 ns transition, which no cell
# meets and which stops repair at the slow corner. The copy drops that limit, and the
# constraints set a transition limit of their own on those pins.
$(SRAM_LIB): $(SRAM_DIR)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed -E '/^[[:space:]]*max_transition[[:space:]]*:[[:space:]]*0\.04[[:space:]]*;/d' $< > $@.tmp
	@test $$(grep -c 'max_transition *: *0\.04' $<) -gt 0 || { echo "kit: no 0.04 ns limit found in $<" >&2; exit 1; }
	@! grep -q 'max_transition *: *0\.04' $@.tmp || { echo "kit: 0.04 ns limit left in $@" >&2; exit 1; }
	mv $@.tmp $@

# The SRAM's LEF has no antenna values, so nets into it could break the antenna rule in
# the GDS while the router's check passes. Each input pin gets a gate area of 0.06 um2.
$(SRAM_LEF): $(SRAM_DIR)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '{ print } /^[[:space:]]*DIRECTION INPUT[[:space:]]*;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@.tmp
	@inputs=$$(grep -c 'DIRECTION INPUT *;' $<); areas=$$(grep -c 'ANTENNAGATEAREA 0.06 ;' $@.tmp); \
	  test $$inputs -gt 0 -a $$inputs -eq $$areas || { echo "kit: $$inputs input pins but $$areas antenna areas in $@" >&2; exit 1; }
	mv $@.tmp $@

.PHONY: kit
kit: $(SRAM_LIB) $(SRAM_LEF)

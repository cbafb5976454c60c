# BUILD FOLDERS
BUILD       := $(ROOT)/build
KIT_BUILD   := $(BUILD)/kit
FLOW_COMMON := $(ROOT)/flow/common

include $(FLOW_COMMON)/kit.mk

# STAGE RUNNER AND STAMPS
# run.sh keeps a stage's log and time. stamp.sh rewrites a stamp only when the content of
# its inputs changes, and each stage depends on its stamp, never on the dates of its inputs.
RUN   := $(FLOW_COMMON)/run.sh
STAMP := $(FLOW_COMMON)/stamp.sh
FLOW_COMMON_FILES := $(FLOW_COMMON)/flow.tcl $(FLOW_COMMON)/scan.tcl $(FLOW_COMMON)/spares.tcl $(FLOW_COMMON)/kit.mk \
                     $(FLOW_COMMON)/common.mk $(FLOW_TOOL_HOOKS) $(ROOT)/tools/tools.mk

# Pictures and the GDS merge are done by the open tools.
VIEWER   := openroad
KLAYOUT  := klayout

# The kit as the Tcl library reads it.
export KIT_TECH_LEF KIT_CELL_LEF KIT_RC KIT_SITE KIT_TAP_CELL KIT_DIODE KIT_TIE_CELL
export KIT_FILL KIT_DECAP KIT_FILL_GAPS KIT_POWER KIT_GROUND KIT_DONT_USE
export KIT_LIB_slow KIT_LIB_typ KIT_LIB_fast KIT_RCX_slow KIT_RCX_typ KIT_RCX_fast
export KIT_CORNER_slow KIT_CORNER_typ KIT_CORNER_fast

# LAYOUT GRADE
# One layout serves both grades, 110 MHz and 125 MHz, and is built for the faster one: the
# constraints read the functional period from FUNC_PERIOD in every stage of both levels.
LAYOUT_PERIOD := 8.000

KIT_SETTINGS = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_LIB_slow) $(KIT_LIB_fast) $(KIT_DONT_USE) $(TOOL_VERSIONS) \
	period=$(LAYOUT_PERIOD)

# $(call flow_image,DEF,PNG): a picture of a placed or routed level.
flow_image = env IMAGE_DEF=$(1) IMAGE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
	$(VIEWER) -no_init -no_splash -threads $(THREADS) -gui -exit $(FLOW_COMMON)/image.tcl

# $(call flow_gds,DEF,GDS,MACRO_GDS): cell layouts merged into the routed DEF.
flow_gds = $(KLAYOUT) -zz -r $(FLOW_COMMON)/gds.py -rd tech=$(KIT_LAYERS) \
	-rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(FLOW_MACRO_LEFS)" -rd design=$(1) \
	-rd cells="$(KIT_CELL_GDS) $(3)" -rd out=$(2)

.PHONY: FORCE
FORCE:

# Speed grade
#
# GRADE=9600 builds release 2.0: release 1.1's RTL (the patched copy that
# flow/eco.mk makes) with the grade's constraints, in build folders of its
# own, through the same rules and layout scripts as the releases before it.
# Without it make builds release 1.0, whose inputs it leaves as they were.
GRADE ?= 8800

ifeq ($(GRADE),8800)
GRADE_SUFFIX :=
GRADE_SOURCES :=
grade_rtl = $(1)
else
GRADE_SUFFIX := _$(GRADE)
GRADE_SOURCES = $(BUILD)/eco/src/applied
grade_rtl = $(patsubst rtl/%,$(BUILD)/eco/src/rtl/%,$(1))
LANE_SDC := constraints/mrdb_lane_mr_$(GRADE).sdc
LANE_SHIFT_SDC := constraints/mrdb_lane_shift_$(GRADE).sdc
TOP_SDC := constraints/mrdb_mr_$(GRADE).sdc
TOP_1N_SDC := constraints/mrdb_1n_$(GRADE).sdc
endif

# The grade's constraints are committed with their generator. A copy built
# here must equal them, which sign-off's rebuilt check holds.
GRADE_SDC_BUILT := $(BUILD)/constraints/grade_9600
$(GRADE_SDC_BUILT)/written: constraints/grade.tcl constraints/mrdb_mr.sdc constraints/mrdb_1n.sdc \
    constraints/mrdb_lane_mr.sdc constraints/mrdb_lane_1n.sdc constraints/mrdb_lane_shift.sdc
	rm -rf $(@D)
	tclsh constraints/grade.tcl 9600 $(@D)
	touch $@

.PHONY: grade-sdc
grade-sdc: $(GRADE_SDC_BUILT)/written

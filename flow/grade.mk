# Speed grades (plan, Speed grades). GRADE picks the core clock's period in ps, which the functional constraints
# of both levels read as KVG_PERIOD_PS, in synthesis, layout, the own checks and the sign-off (-D period_ps).
# The ring clock and scan shift are the same in every grade.
GRADE ?= 900
grade_period_ps.900 := 1111
grade_period_ps.800 := 1250
KVG_PERIOD_PS := $(grade_period_ps.$(GRADE))
ifeq ($(KVG_PERIOD_PS),)
$(error GRADE=$(GRADE) is not a speed grade of the plan: 900 or 800)
endif
export KVG_PERIOD_PS

# A file that changes only when the period does, so that a build made for another grade is redone from synthesis
GRADE_STAMP := $(BUILD)/period_ps.txt
$(shell mkdir -p $(BUILD) && { echo $(KVG_PERIOD_PS) | cmp -s - $(GRADE_STAMP) || echo $(KVG_PERIOD_PS) > $(GRADE_STAMP); })

# Lockstep of release 1.3's RTL against the current RTL
.PHONY: lockstep lockstep-bad own-lockstep own-lockstep-bad

LOCKSTEP_BAD = tests/cases/lockstep_bad

lockstep: own-lockstep

lockstep-bad: own-lockstep-bad

own-lockstep:
	$(call own_check,lockstep,python3 scripts/lockstep/lockstep.py --work $(OWN_WORK)/lockstep)

# A copy of the RTL that wakes a sleeping WAIT on a host halt one cycle late must fail.
own-lockstep-bad:
	@rm -rf $(OWN_WORK)/lockstep_bad_rtl
	@mkdir -p $(OWN_WORK)/lockstep_bad_rtl
	@cp -r rtl $(OWN_WORK)/lockstep_bad_rtl/rtl
	patch -p1 --batch -d $(OWN_WORK)/lockstep_bad_rtl < $(LOCKSTEP_BAD)/late_halt_wake.patch
	$(call own_check_bad,lockstep,python3 scripts/lockstep/lockstep.py --work $(OWN_WORK)/lockstep_bad_work \
	  --rtl $(OWN_WORK)/lockstep_bad_rtl/rtl,$(LOCKSTEP_BAD)/expected_failures.txt)

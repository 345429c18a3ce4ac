# SIMULATOR AND TIMER OF THE PROJECT CHECKS
# The checks in scripts/checks.mk call these two commands only.
CHECK_THREADS := 3
CHECK_POPPY ?= poppy
CHECK_LAYPNR ?= laypnr

# $(call check_simulate,FILE_LIST,TOP,INCLUDE_DIR,LOG)
# Four-state, from X. The cell models are read as a library, so none of them becomes a top.
check_simulate = $(CHECK_POPPY) sim -f $(1) -v $(CHECK_CELLS) --top $(2) +incdir+$(3) --timescale 1ns/1ps \
	--seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) > $(4) 2>&1

# $(call check_timer,SCRIPT,LOG)
check_timer = $(CHECK_LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit $(1) > $(2) 2>&1

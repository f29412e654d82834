# Bench runs against deliberately broken copies of the RTL
# Included after scripts/checks.mk, whose bench_run and CHECKS_DIR it needs. Each copy holds
# rtl/, tb/ and model/ of the project, and its run starts inside it, so that the relative source
# names of bench_run find it.

BENCH_CASES_DIR ?= $(CHECKS_DIR)/bench_cases
bench_case_dir = $(abspath $(BENCH_CASES_DIR))/$(1)

.PHONY: bench-cases bench-cases-bad check-refused check-refused-bad check-batch32 check-batch32-bad check-resets \
  check-resets-bad

bench-cases: check-refused check-batch32 check-resets
bench-cases-bad: check-refused-bad check-batch32-bad check-resets-bad
checks-bad: bench-cases-bad

# $(call bench_copy,NAME,PATCH): a fresh copy, with the patch applied when one is given
bench_copy = rm -rf $(call bench_case_dir,$(1)) && mkdir -p $(call bench_case_dir,$(1)) \
  && cp -r rtl tb model $(call bench_case_dir,$(1))/ \
  $(if $(2),&& patch -s -d $(call bench_case_dir,$(1)) -p1 < $(2))

# $(call bench_pass,NAME,TEST): PASS only when the run ends with BENCH PASS and exit status 0
bench_pass = log=$(call bench_case_dir,$(1))/$(2).log; \
  ( cd $(call bench_case_dir,$(1)) && $(call bench_run,scrubbird_tb,,+test=$(2),$$log) ); status=$$?; \
  if test $$status -eq 0 && test "$$(tail -1 $$log)" = "BENCH PASS"; then echo "$(1): test=$(2): BENCH PASS: PASS"; \
  else grep -m 3 "^BENCH ERROR\|Error" $$log; echo "$(1): test=$(2) exit status $$status: FAIL"; false; fi

# $(call bench_catch,NAME,TEST,MESSAGE): PASS only when the run fails and MESSAGE begins one of
# its errors
bench_catch = log=$(call bench_case_dir,$(1))/$(2).log; \
  ( cd $(call bench_case_dir,$(1)) && $(call bench_run,scrubbird_tb,,+test=$(2),$$log) ); status=$$?; \
  caught=$$(grep -m 1 "^BENCH ERROR $(3)" $$log); \
  if test $$status -ne 0 && test "$$(tail -1 $$log)" != "BENCH PASS" && test -n "$$caught"; \
  then echo "$(1): test=$(2) caught it with $$caught: PASS"; \
  else grep -m 3 "^BENCH" $$log; echo "$(1): test=$(2) exit status $$status, expected error missing: FAIL"; false; fi

# config_refused
check-refused:
	@$(call bench_copy,refused_clean,)
	@$(call bench_pass,refused_clean,refused)

check-refused-bad: check-refused
	@$(call bench_copy,refused_status_zero_clears,tests/cases/refused_status_zero_clears.patch)
	@$(call bench_catch,refused_status_zero_clears,refused,refused: a STATUS write of 0: STATUS 0x[0-9a-f]* in the next transfer)
	@$(call bench_copy,refused_core_reset_clears,tests/cases/refused_core_reset_clears.patch)
	@$(call bench_catch,refused_core_reset_clears,refused,refused: STATUS after the core reset: read 0x[0-9a-f]* from 0x00c)
	@$(call bench_copy,refused_id_write_sets,tests/cases/refused_id_write_sets.patch)
	@$(call bench_catch,refused_id_write_sets,refused,refused: write to 0x000 with the bit clear: STATUS 0x[0-9a-f]* in the next transfer)

# Early bank release at batch size 32. With 13 queue entries only the second stall of
# test=batch32, with one slot unread, tells a rule that counts R one short from the real one.
check-batch32:
	@$(call bench_copy,batch32_clean,)
	@$(call bench_pass,batch32_clean,batch32)

check-batch32-bad: check-batch32
	@$(call bench_copy,release_remaining_one_short,tests/cases/release_remaining_one_short.patch)
	@$(call bench_catch,release_remaining_one_short,batch32,queue full with one slot unread: child 0 sent [0-9]* flits and got 6 credits)

# Port handshakes in a reset, STATUS clears that meet a core reset, and both resets with test_mode
# high. Each bad copy undoes one part of the RTL that closes a port from the reset pin's fall, or
# resets the status handshake and releases it with the pin.
check-resets:
	@$(call bench_copy,resets_clean,)
	@$(call bench_pass,resets_clean,reset_ports)
	@$(call bench_pass,resets_clean,apb_reset_ports)
	@$(call bench_pass,resets_clean,status_reset)
	@$(call bench_pass,resets_clean,test_mode_resets)

check-resets-bad: check-resets
	@$(call bench_copy,reset_gate_local_ready,tests/cases/reset_gate_local_ready.patch)
	@$(call bench_catch,reset_gate_local_ready,reset_ports,reset_ports: trial [0-9]* [^:]*: loc_in_ready 1 par_dn_ready 0 cha_up_credit 0 chb_up_credit 0 at rising edge 1 of clk)
	@$(call bench_copy,reset_gate_parent_ready,tests/cases/reset_gate_parent_ready.patch)
	@$(call bench_catch,reset_gate_parent_ready,reset_ports,reset_ports: trial [0-9]* [^:]*: loc_in_ready 0 par_dn_ready 1 cha_up_credit 0 chb_up_credit 0 at rising edge 1 of clk)
	@$(call bench_copy,reset_gate_credit_a,tests/cases/reset_gate_credit_a.patch)
	@$(call bench_catch,reset_gate_credit_a,reset_ports,reset_ports: trial [0-9]* [^:]*: loc_in_ready 0 par_dn_ready 0 cha_up_credit 1 chb_up_credit 0 at rising edge 1 of clk)
	@$(call bench_copy,reset_gate_credit_b,tests/cases/reset_gate_credit_b.patch)
	@$(call bench_catch,reset_gate_credit_b,reset_ports,reset_ports: trial [0-9]* [^:]*: loc_in_ready 0 par_dn_ready 0 cha_up_credit 0 chb_up_credit 1 at rising edge 1 of clk)
	@$(call bench_copy,reset_gate_apb_ready,tests/cases/reset_gate_apb_ready.patch)
	@$(call bench_catch,reset_gate_apb_ready,apb_reset_ports,apb_reset_ports: trial [0-9]* [^:]*: apb_pready 1 at rising edge 1 of apb_pclk after apb_presetn fell)
	@$(call bench_copy,status_handshake_core_reset,tests/cases/status_handshake_core_reset.patch)
	@$(call bench_catch,status_handshake_core_reset,status_reset,status_reset: mismatch trial 0 with rst_n rising [0-9.]* ns after the STATUS write: MISMATCH_COUNT [0-9]* where 200 were expected)
	@$(call bench_copy,status_armed_guard,tests/cases/status_armed_guard.patch)
	@$(call bench_catch,status_armed_guard,status_reset,status_reset: pulse trial [0-9]* with rst_n low for [0-9.]* ns from [0-9.]* ns after the STATUS write: DROP_COUNT 0x[0-9a-f]* where 0x[0-9a-f]* was expected)
	@$(call bench_copy,reset_bypass_status_held,tests/cases/reset_bypass_status_held.patch)
	@$(call bench_catch,reset_bypass_status_held,test_mode_resets,test_mode_resets: after the core reset: MISMATCH_COUNT: read 0x[0-9a-f]* from 0x010)

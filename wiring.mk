# ============================================================================
# wiring.mk : nets rewired by the ECO against its patch
# ============================================================================

WIRING_START  ?= $(BUILD)/start/final.def
WIRING_FINAL  ?= $(BUILD)/final/$(DESIGN).def
WIRING_PATCH  ?= flow/eco_patch.txt
WIRING_REPORT ?= $(dir $(WIRING_FINAL))wiring.rpt
WIRING_FAULT  ?= $(BUILD)/wiring_fault

wiring_check = $(PYTHON) scripts/check_wiring.py --start $(WIRING_START) --final $(WIRING_FINAL) --patch $(WIRING_PATCH)

.PHONY: check-wiring check-wiring-fault

# ---------------------------------------------------------------- changed nets
# Every net whose wiring differs between the start and the final DEF must
# be one that the patch touches, and every touched net must differ. The
# pins of the final DEF must be those of the start with the patch applied.
check-wiring: scripts/check_wiring.py
	$(wiring_check) --report $(WIRING_REPORT)

# ---------------------------------------------------------------- wiring check on spoiled copies
# Each case spoils a copy of the final DEF or of the patch, and the check
# must fail on it with exactly one FAIL line, which holds the given text.
# The inputs as they are must pass. The check writes the copies of its own
# cases in one run, since each run reads both DEFs.

# $(call wiring_expect,CASE,pass|fail,TEXT,OPTIONS) runs the check with
# OPTIONS in place of the inputs they name.
define wiring_expect
	@output=$(WIRING_FAULT)/$(1).out; \
	$(wiring_check) $(4) > $$output 2>&1; status=$$?; \
	last=$$(tail -n 1 $$output); \
	if [ $(2) = pass ]; then \
	  [ $$status -eq 0 ] && [ "$$last" = "wiring check: 0 failures" ] && grep '^pass ' $$output | grep -qF -- '$(3)'; \
	else \
	  [ $$status -eq 1 ] && [ "$$last" = "wiring check: 1 failures" ] && grep '^FAIL ' $$output | grep -qF -- '$(3)'; \
	fi || { echo "check-wiring-fault: $(1) should $(2) with '$(3)'"; cat $$output; exit 1; }; \
	echo "check-wiring-fault: $(1), $(2) as expected: $$(grep -m 1 -F -- '$(3)' $$output)"
endef

check-wiring-fault: scripts/check_wiring.py
	@rm -rf $(WIRING_FAULT)
	@mkdir -p $(WIRING_FAULT)
	$(call wiring_expect,clean,pass,changed nets equal the)

	@$(wiring_check) --spoil moved dropped elsewhere unpatched --out $(WIRING_FAULT) > $(WIRING_FAULT)/spoil.out 2>&1 \
	  || { echo "check-wiring-fault: no spoiled copies"; cat $(WIRING_FAULT)/spoil.out; exit 1; }
	@grep '^check_wiring: ' $(WIRING_FAULT)/spoil.out

	$(call wiring_expect,moved,fail,and the patch does not touch it,--final $(WIRING_FAULT)/moved.def)

	$(call wiring_expect,dropped,fail,and its wiring is unchanged,--final $(WIRING_FAULT)/dropped.def)

	$(call wiring_expect,elsewhere,fail,and the final DEF has the pin on net,--patch $(WIRING_FAULT)/elsewhere.txt)

	@{ cat $(WIRING_PATCH); echo 'connect garbled_line'; } > $(WIRING_FAULT)/garbled.txt
	$(call wiring_expect,garbled,fail,unparsable line,--patch $(WIRING_FAULT)/garbled.txt)

	$(call wiring_expect,final_missing,fail,final_missing.def: missing,--final $(WIRING_FAULT)/final_missing.def)

	$(call wiring_expect,unpatched,fail,and the patch does not connect it,--final $(WIRING_FAULT)/unpatched.def)

	@sed '0,/+ PLACED \(.*\) N ;/s//+ PLACED \1 FN ;/' $(WIRING_FINAL) > $(WIRING_FAULT)/flipped.def
	$(call wiring_expect,flipped,fail,COMPONENTS: 1 of,--final $(WIRING_FAULT)/flipped.def)

	@sed '0,/NEW met2 ( \([0-9]\)/s//NEW met2 ( x\1/' $(WIRING_FINAL) > $(WIRING_FAULT)/wire_garbled.def
	$(call wiring_expect,wire_garbled,fail,unparsed statement,--final $(WIRING_FAULT)/wire_garbled.def)

	@awk '/^NETS /{print "NETS 0 ;"; skip = 1; next} /^END NETS/{skip = 0} !skip' $(WIRING_FINAL) > $(WIRING_FAULT)/nets_empty.def
	$(call wiring_expect,nets_empty,fail,the NETS section holds no net,--final $(WIRING_FAULT)/nets_empty.def)

	$(call wiring_expect,patch_missing,fail,patch_missing.txt: missing,--patch $(WIRING_FAULT)/patch_missing.txt)
	@rm -f $(WIRING_FAULT)/*.def

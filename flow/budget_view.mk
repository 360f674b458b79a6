# Budget views of the bank for the top's repair stages (flow/budget_view.py)

BUDGET_VIEW = build/dbm_bank/budget_view
BUDGET_VIEW_LIBS = $(BUDGET_VIEW)/dbm_bank_budget_slow.lib $(BUDGET_VIEW)/dbm_bank_budget_fast.lib

# The bank's clock latency behind its pin is taken as the budget check takes it, at the slew that
# the top's tree gives the bank's clock pins: 17 to 24 ps at SS and 10 to 13 ps at FF in the
# release run r30. A picosecond of slew there moves the latency by about 0.3 ps.
BUDGET_VIEW_CLOCK_SLEW_slow = 20
BUDGET_VIEW_CLOCK_SLEW_fast = 12

# The scan ports keep their extracted arcs. Each bank's scan_out runs straight into the next bank's
# scan_in, and with both ends budgeted at 0.30 ns in mode func the first bank may drive the link
# 508 ps after its mean while the next one needs it 300 ps after its own, so the link would have to
# take -208 ps. The chains that start at the top's scan_in ports also reach bank 0 after their
# window from the port's input delay alone. The repair took such ends for a target out of reach
# and then did less for the rest of the top.
BUDGET_VIEW_KEPT = scan_in* scan_out*

# The fast view's outputs keep their extracted arcs too, so that the top's hold repair pads only
# the bank inputs that its side of a crossing reaches before the window's lower end. With every
# output held to its lower end of 0 ps as well, the repair padded the top's registers behind the
# read data, whose real clock to output is about 100 ps, and broke their setup (run r46).
BUDGET_VIEW_KEPT_fast = rd_link* rd_data* wr_done* wb_free* rd_block lk_done* alloc_*

# Each input's hold arc asks for this much over its window's lower end in the fast view. The top
# built on r47's bank with the fast view in its hold repair brought the write buses to bank 0 at
# 24.8 ps through the bank's views against the lower end of 25 ps (run r49): the view reads up to
# 5 ps better than the budget check at FF (release run r30). With 10 ps the top's hold buffers
# rose to 9.5% of its cell area, against 10% at most (run r50).
BUDGET_VIEW_HOLD_MARGIN_slow = 0
BUDGET_VIEW_HOLD_MARGIN_fast = 5

# $(call budget_view_lib,CORNER,OUTPUT,KEPT PATTERNS) from the bank session's latency of the corner
budget_view_lib = HOLD_MARGIN=$(BUDGET_VIEW_HOLD_MARGIN_$(1)) python3 flow/budget_view.py signoff/dbm_bank.toml \
    constraints/dbm_common.sdc $(BUDGET_VIEW)/bank_$(1).txt build/dbm_bank/abstract/dbm_bank_$(1).lib $(2) \
    $(foreach pattern,$(3),'$(pattern)')

# $(call budget_view,CORNER,LIB_VARIABLE)
budget_view = printf 'clock %s 0 $(BUDGET_VIEW_CLOCK_SLEW_$(1)) $(BUDGET_VIEW_CLOCK_SLEW_$(1))\n' \
    u_bank0 u_bank1 u_bank2 u_bank3 > $(BUDGET_VIEW)/views_$(1).txt && \
  $(call budget_session,bank,$(1),$(2),$(BUDGET_VIEW)) && \
  $(call budget_view_lib,$(1),$(BUDGET_VIEW)/dbm_bank_budget_$(1).lib,$(BUDGET_VIEW_KEPT) $(BUDGET_VIEW_KEPT_$(1)))

# The window view is the fast view with every output held to its window as well, for the ECO's
# last round, which pads only the paths that miss the window.
WINDOW_VIEW = $(BUDGET_VIEW)/dbm_bank_window_fast.lib

$(BUDGET_VIEW_LIBS) $(WINDOW_VIEW) &: $(ABSTRACT) build/dbm_bank/def/6_final.def \
  signoff/dbm_bank.toml signoff/dbm_bank.limits.toml constraints/dbm_bank_func.sdc constraints/dbm_common.sdc \
  flow/budget_view.mk flow/budget_view.py flow/budgets.py flow/budgets.tcl
	@rm -rf $(BUDGET_VIEW) && mkdir -p $(BUDGET_VIEW)
	@$(call budget_view,slow,SLOW_LIB_FILES)
	@$(call budget_view,fast,FAST_LIB_FILES)
	@$(call budget_view_lib,fast,$(WINDOW_VIEW),$(BUDGET_VIEW_KEPT))

bank-budget-view: $(BUDGET_VIEW_LIBS)
.PHONY: bank-budget-view

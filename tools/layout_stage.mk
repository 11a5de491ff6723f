# Last layout stage of the newest flow run

LAYOUT_STAGE_INCLUDED := 1
LAYOUT_STAGES = 3_place 4_cts 5_route 6_final

# Walk the stages in flow order and stop at one older than the stage before it
# Such a database is left from an earlier run. A missing stage is passed over.
last_stage = $(shell stage=""; previous=""; \
  for name in $(LAYOUT_STAGES); do \
    file=$(1)/$$name.odb; \
    [ -f $$file ] || continue; \
    if [ -n "$$previous" ] && [ $$previous -nt $$file ]; then break; fi; \
    stage=$$name; previous=$$file; \
  done; echo $$stage)

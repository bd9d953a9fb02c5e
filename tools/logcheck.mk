# a layout stage log must not show a constraint that matched nothing: an object
# not found, or an exception left with an empty list
PNR_LOG_FAULTS := \[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)

pnr-log-check-%:
	@if grep -E '$(PNR_LOG_FAULTS)' $(PNR_BUILD)/$*/[0-9]*.log; then \
	  echo "constraints of $* name objects that do not exist"; exit 1; \
	else \
	  echo "constraints of $* match the design in every stage"; \
	fi

# Late change sources

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_SRC := $(ECO_ROOT)/build/eco/src
ECO_PATCHES = $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))
ECO_COPIED := rtl tb doc tests

.PHONY: eco-src

# Copy the frozen sources and apply every patch in name order. A patch that
# needs fuzz, is already applied or leaves a reject stops the target. The new
# copy replaces the old one only when its content differs, so that dates in
# build/eco/src change only with the sources.
eco-src:
	@test -n "$(ECO_PATCHES)" || { echo "eco-src: no patch in $(ECO_ROOT)/eco"; exit 1; }
	@echo "eco-src: copying $(ECO_COPIED)"
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cd $(ECO_ROOT) && cp -r $(ECO_COPIED) $(ECO_SRC).new/
	@set -e; \
	for patch in $(ECO_PATCHES); do \
	  name=$$(basename $$patch); \
	  echo "eco-src: checking $$name"; \
	  if ! patch -d $(ECO_SRC).new -p1 --dry-run --forward --fuzz=0 --batch < $$patch; then \
	    echo "eco-src: $$name does not apply cleanly to the frozen sources"; \
	    rm -rf $(ECO_SRC).new; \
	    exit 1; \
	  fi; \
	  echo "eco-src: applying $$name"; \
	  patch -d $(ECO_SRC).new -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch --silent < $$patch; \
	done
	@if [ -d $(ECO_SRC) ] && diff -r -q $(ECO_SRC) $(ECO_SRC).new >/dev/null; then \
	  rm -rf $(ECO_SRC).new; \
	  echo "eco-src: $(ECO_SRC) is up to date"; \
	else \
	  rm -rf $(ECO_SRC); \
	  mv $(ECO_SRC).new $(ECO_SRC); \
	  echo "eco-src: $(ECO_SRC) written"; \
	fi

# ==============================================================================
# Makefile  Murphi model runs
# ==============================================================================

BUILD ?= $(CURDIR)/../../build/murphi

.PHONY: all
all:
	./run.sh $(BUILD)

# Protocol models, checked with rumur outside CI

MURPHI_BUILD ?= $(abspath $(CURDIR)/../../build/murphi)

.PHONY: model
model:
	MURPHI_BUILD=$(MURPHI_BUILD) bash check.sh

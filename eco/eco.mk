# ECO 1 on release 1.0, included by the Makefile. The committed RTL, model and
# testbench stay as released; make copies them under the build folder and
# applies the patches of eco/ to the copies.

.PHONY: eco-sources

ECO_PATCHES := $(wildcard $(addprefix eco/,rtl.patch model.patch bench.patch))

ifeq ($(DESIGN),anianiau_cfo_eco1)
SOURCE_DIR := $(OUT)/src

$(SOURCE_DIR)/inputs.sha256: FORCE
	@$(call stamp,$@,$(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/models/*.sv)) $(ECO_PATCHES))

$(SOURCE_COPY): $(SOURCE_DIR)/inputs.sha256
	rm -rf $(SOURCE_DIR)/rtl $(SOURCE_DIR)/model $(SOURCE_DIR)/tb $@
	cp -r rtl model tb $(SOURCE_DIR)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --batch -d $(SOURCE_DIR) < $$patch || exit 1; \
	done
	touch $@

eco-sources: $(SOURCE_COPY)
endif

# RELEASE 1.2 SOURCES
# Release 1.2 is release 1.1's layout with a functional ECO. Its RTL and bench
# changes stand here as patches, applied in name order to a copy of rtl/ and
# tb/ in the build folder, so that rtl/ and tb/ go on building release 1.1.
ECO_SRC = $(BUILD)/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SRC_INPUTS = $(ECO_PATCHES) $(wildcard rtl/*.sv) $(shell find tb -type f)

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied.txt

$(ECO_SRC)/applied.txt: $(ECO_SRC_INPUTS)
	[ -n "$(ECO_PATCHES)" ] || { echo "eco-src: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for file in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$file > $(ECO_SRC)/patch.log 2>&1 \
			|| { cat $(ECO_SRC)/patch.log; echo "eco-src: $$file does not apply"; rm -rf $(ECO_SRC); exit 1; }; \
		echo $$file >> $(ECO_SRC)/applied.partial; \
	done
	mv $(ECO_SRC)/applied.partial $@

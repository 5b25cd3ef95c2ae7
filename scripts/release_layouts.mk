# Releases 1.0 to 1.4 are rebuilt by every make signoff and must come out as recorded: 1.0 to 1.2 as
# they were signed off, and 1.3 and 1.4, on which the current release is built, as their sign-offs
# read them.
# runs/release_layouts.txt holds the SHA-256 of each final DEF and the date-free digest of each
# filled GDS (scripts/gds_same.py --digest), written by make release-layouts-record.
RELEASE_LAYOUTS := runs/release_layouts.txt
RELEASE_LAYOUT_FILES := 1.0-def=$(FLOW_ECO)/6_final.def 1.0-gds=$(FLOW_FILL_GDS) \
    1.1-def=$(ECO_RESULTS)/6_final.def 1.1-gds=$(ECO_FILL_GDS) \
    1.2-def=$(ECO2_RESULTS)/6_final.def 1.2-gds=$(ECO2_FILL_GDS) \
    1.3-def=$(ECO3_RESULTS)/6_final.def 1.3-gds=$(ECO3_FILL_GDS) \
    1.4-def=$(ECO4_RESULTS)/6_final.def 1.4-gds=$(ECO4_FILL_GDS)

release_layout_digests = for entry in $(RELEASE_LAYOUT_FILES); do \
    name=$${entry%%=*}; file=$${entry\#*=}; \
    case $$name in \
        *-def) digest=$$(sha256sum < $$file | cut -d ' ' -f 1) ;; \
        *-gds) digest=$$(python3 scripts/gds_same.py --digest $$file | cut -d ' ' -f 1) ;; \
    esac; \
    [ $${\#digest} -eq 64 ] || { echo "$$name: no digest of $$file" >&2; exit 1; }; \
    echo "$$digest  $$name"; \
done

.PHONY: release-layouts release-layouts-record
release-layouts: $(FLOW_FILL_GDS) $(ECO_FILL_GDS) $(ECO2_FILL_GDS) $(ECO3_FILL_GDS) $(ECO4_FILL_GDS)
	mkdir -p build/release_layouts
	@$(release_layout_digests) > build/release_layouts/built.txt
	grep -v '^#' $(RELEASE_LAYOUTS) > build/release_layouts/recorded.txt
	@if diff build/release_layouts/recorded.txt build/release_layouts/built.txt; then \
	    echo "release layouts: 1.0 to 1.4 final DEF and filled GDS as recorded"; \
	else \
	    echo "release layouts: DIFFER from $(RELEASE_LAYOUTS) (lines above)"; exit 1; \
	fi

release-layouts-record: $(FLOW_FILL_GDS) $(ECO_FILL_GDS) $(ECO2_FILL_GDS) $(ECO3_FILL_GDS) $(ECO4_FILL_GDS)
	{ echo "# written by make release-layouts-record; a GDS digest leaves out the dates of BGNLIB and BGNSTR"; \
	  $(release_layout_digests); } > $(RELEASE_LAYOUTS)
	cat $(RELEASE_LAYOUTS)

# Layout and synthesis constraints
# The BIST selects and scan_en are left free, so that one session times the functional and the BIST paths into
# the SRAM muxes together and repairs hold on the scan paths as well.
set sdc_mode flow
source constraints/smb_extractor.sdc

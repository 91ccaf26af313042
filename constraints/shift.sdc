# Scan shift mode
set sdc_mode shift
source constraints/smb_extractor.sdc

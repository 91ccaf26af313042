# Functional mode
set sdc_mode func
source constraints/smb_extractor.sdc

# Memory BIST mode
set sdc_mode bist
source constraints/smb_extractor.sdc

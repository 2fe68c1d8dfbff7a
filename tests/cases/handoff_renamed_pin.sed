# renames the scan enable pin of a partition Liberty model
s/pin("scan_en")/pin("scan_enable")/

# Apus-EDM top, timing views

# Leave scan_en free so that the views carry the shift paths as well.
set sdc_mode view
source [file join [file dirname [info script]] apus_edm_common.sdc]

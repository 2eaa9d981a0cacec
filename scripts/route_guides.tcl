# Route guides of a saved stage

read_db $::env(DB)
write_guides $::env(GUIDES)

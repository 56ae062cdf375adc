read_db $::env(GUIDES_FROM)
write_guides $::env(GUIDES)

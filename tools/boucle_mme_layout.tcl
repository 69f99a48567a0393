# laypnr settings for every layout step of the top, sourced through TOP_TOOL_SETTINGS

# Crosstalk cures
# laypnr's repairs buffer nets into and over hardened blocks against crosstalk,
# which no limit of the top asks for; at a top with sixteen tiles that cost
# thousands of buffers. The setting is kept in the database.
set_signoff_parts -noise_cures 0

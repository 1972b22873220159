# ==============================================================================
# fetch_reset_raw_term.sed  Raw fabric reset back in the response write enable
# ==============================================================================

# rst_fab_sync_n falls at once with rst_fab_n, so the enable falls between
# clock edges and the pointer and the entry gates can disagree
s/^\( *assign response_write *= *\)\(.*\);$/\1\2 \&\& rst_fab_sync_n;/

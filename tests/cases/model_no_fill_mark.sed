# ============================================================================
# model_no_fill_mark.sed: response marks no admitted fill stale
# ============================================================================
# fails: table sees the response

/^      pipe\[S3\]\.stale := true;$/d
/^      admitted\.stale := true;$/d

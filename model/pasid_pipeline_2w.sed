# ============================================================================
# pasid_pipeline_2w.sed: two-way copy for held ways that lose their handle
# ============================================================================

# Three queues (two requests in queue 0), three contexts of one set in two
# ways and three fetch entries. Queue 0 requests contexts 0 and 2, queue 1
# context 0 and queue 2 context 1, every context is resident, and one tag
# word on a held way may turn uncorrectable. The liveness property and the
# covers that need faults or the replay stream go.
s/^  QUEUES     : 2;/  QUEUES     : 3;/
s/^  Q0_REQUESTS: 3;/  Q0_REQUESTS: 2;/
s/^  CONTEXTS   : 2;/  CONTEXTS   : 3;/
s/^  WAYS       : 1;/  WAYS       : 2;/
s/^  FETCHES    : 2;/  FETCHES    : 3;/
s/^  PARK       : 3;/  PARK       : 4;/
s/^  ECC_ERRORS : 0;/  ECC_ERRORS : 1;/
s/^  index_t   : 0..1;/  index_t   : 0..2;/
s/^  host_resident\[0\] := false;/  host_resident[0] := true;\n  host_resident[2] := true;\n  pasid_of[2] := 0;/
s/^  host_resident\[1\] := resident_one;/  host_resident[1] := true;/
s/^  pasid_of\[1\] := shared_pasid;/  pasid_of[1] := 0;/
s/^  (offer < QUEUES | h = 0) &/  (offer < QUEUES | h = 0) \&\n  (offer = QUEUES | (offer = 0 \& queues[0].issued = 0 \& h = 0) | (offer = 0 \& queues[0].issued = 1 \& h = 2) |\n   (offer = 1 \& h = 0) | (offer = 2 \& h = 1)) \&/
/cover "\(uncorrectable word on a held way\|flagged lookup joins a hold\|flagged lookup joins a way that lost its handle\|tag read marks a held entry lost\|flagged head moves from a lost hold\)"/b
/^ *cover "/{
:a
/;$/!{
N
ba
}
d
}
/^liveness/,+1d

# ============================================================================
# model_no_read_mark.sed: tag read marks no held entry lost
# ============================================================================
# fails: flagged lookup joins a lost entry
# fails: flagged head stays on a lost entry

# The two-way copy with its uncorrectable word, and the lost mark set only
# by a fill, a response and a flush, as in release 2.0. After an unflagged
# read has found the held way invalid, a flagged lookup of another queue
# joins the hold, or a head that holds it keeps it at a flagged lookup
# although another queue holds the handle's new way.
s/^  ECC_LOST   : true;/  ECC_LOST   : false;/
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

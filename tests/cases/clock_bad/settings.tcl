# an insertion limit that no tree meets, so the clock report must fail
set limit_insertion 1.0

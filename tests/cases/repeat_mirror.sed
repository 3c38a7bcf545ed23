# expect: FAIL different: .* 1 line differs, the first at line 13
# wire9094 mirrored, as optimize_mirroring did in one run of the top and not in another
/- wire9094 /s/ N ;$/ FN ;/

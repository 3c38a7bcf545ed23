# expect: FAIL .* holds no DESIGN line
# no DESIGN line, as in a file that is not a DEF
/^DESIGN /d

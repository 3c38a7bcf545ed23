# expect: FAIL different: .* the first at line 21 \(22 and 20 lines\)
# a DEF cut short after its nets, as by a session that ended while writing
/^END NETS/,$d

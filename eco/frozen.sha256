0f349711d4e29840f161c9390c547396def0327adf758dbaaf3416242932279c  build/part/final/slc_part.def
4c354355946c42189f2a770e26f88f979147dd9b7d8db79183dfeba51c71bfaa  build/top/final/slc_top.def
949c13e70b42569a2de800774a3c0dca36bdc114df8b571bc0dfbea7faf6b245  build/part/final/slc_part.gds
cf942054421738d730ad0bd01ce66ebb3270e61c9bf4ce10f6eb012d67667bdb  build/part/views/slc_part.lef

# The router's default extraction reads about 4% more capacitance on this layout than sign-off's, which
# cost 0.08 ns of slow-corner setup slack on the release layout. Its engine of commit e6c046fa reads
# within 2% of sign-off's.
set_extraction_version e6c046fa

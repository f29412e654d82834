79104c8dea7bc4e516554c1d205288df0cba511c3e135b34d739f24e4bbd518c  scrubbird.def

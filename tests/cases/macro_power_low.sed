s/^macro_mw\.teq_partition = .*/macro_mw.teq_partition = 15.0/

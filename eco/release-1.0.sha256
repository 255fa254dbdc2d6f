0d6ef4737621de1f136b7f80f24e61ca383acc04d95fd9ee7a147d9fde58d380  build/flow/enc_part/final.def
99b739c07099bab296722b04969214ffc5da6079fa62da39bb428b107d37e713  build/flow/enc_part/final.v
b5f741f905d6bd21854055be07050eba163a3f0cbf82f83f73595e2925ec8d94  build/flow/enc_top/final.def
320e153bbb1354f6ca96e037272aa5c80c5fde32f24c8d815b5c4dcc7598590a  build/flow/enc_top/final.v

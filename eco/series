rtl.patch
model.patch

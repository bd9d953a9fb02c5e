// D1's expectations for a bench that follows RTL built without RMI_REVISION_D1
`define RMI_REVISION_D1
